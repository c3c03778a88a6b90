# deliberate test bug: one component names a cell that no LEF defines, so its area is unknown
# The report must fail instead of counting the cell as empty.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 100000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 1000 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - g_lane\[0\].u_buffer.u_sram_even.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 20000 ) N ;
    - u_unit.state_q.copy_a\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 10880 ) N ;
    - u_unit.spare sky130_fd_sc_hd__nand2_9 + PLACED ( 30120 10880 ) N ;
END COMPONENTS
END DESIGN
