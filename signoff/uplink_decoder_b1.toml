# uplink_decoder revision B1: sign-off settings, metal revision of revision B

include = "signoff/uplink_decoder.limits.toml"
design  = "build/b1/src/design.json"

# About 100,000 placed cells with eight SRAMs on a 6.4 mm2 die: the kit's
# DRC deck alone ran past 80 minutes in signoff-01, so every tool gets four
# times its time.
patience = 4

[files]
synth = "build/b1/synth/uplink_decoder.v"
def   = "build/b1/layout/final.def"
gds   = "build/b1/layout/final.gds"

# workload power, as for revision B (specification, section 16.8)

[[goal]]
figure = "power_mw"
max    = 175

# revision B's routed layout, changed in metal alone

[frozen]
start  = "build/b/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "Revision B1 takes revision B's base layers: its change is made in metal on revision B's spare cells, with every cell where revision B has it"

# modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# SRAM

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/b1/layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name   = ["g_lane*.u_buffer.u_sram_*.u_macro/addr0*",
          "g_lane*.u_buffer.u_sram_*.u_macro/addr1*",
          "g_lane*.u_buffer.u_sram_*.u_macro/wmask0*"]
reason = """The SRAM view limits its address and mask pins to 0.04 ns, the last point of its \
tables, which no cell of the kit meets on a routed net at the slow corner. The pins are held \
to the SDC's 0.75 ns instead. Their setup and hold constraints are flat over the tables, and \
strong drivers stand at the pins."""

# crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through one two-stage synchronizer per copy"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "In shift mode scan_mode bypasses the reset synchronizers, and rst_n is held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_ahb.request_q.copy_*", "u_control.u_ahb.mismatch_q.copy_*"]
reason = "AHB request level and mismatch flag, each copy through its own two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_regs.acknowledge_q.copy_*", "u_control.u_regs.core_ready_q.copy_*"]
reason = "Core acknowledge and ready levels, each copy through its own two-stage synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ahb.address_q.copy_*", "u_control.u_ahb.write_q.copy_*",
          "u_control.u_ahb.data_q.copy_*"]
reason = "Address, direction and write data have no reset and change only while the handshake is idle, and the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_regs.response_q.copy_*"]
reason = "Read data and error stand still while the acknowledge is raised, and the AHB slave takes them only behind the synchronized acknowledge"

# scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops and chains are put in after synthesis. The RTL leaves scan_in unread and ties scan_out low."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from the clk registers to the hclk registers"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "htrans[0] only tells a sequential transfer from a non-sequential one, and the register slave handles both alike"

# hand-off views, committed by make views from a build of this commit

[[rebuilt]]
committed = "views/revision_b1/uplink_decoder.lef"
built     = "build/b1/handoff/uplink_decoder.lef"

[[rebuilt]]
committed = "views/revision_b1/uplink_decoder_*.lib"
built     = "build/b1/handoff/uplink_decoder_*.lib"
