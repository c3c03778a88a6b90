# The same flops with a leaf buffer in each copy's rows, a shared one for the lockup latch and an antenna diode
# on copy a's clock net, which clocks nothing; the check must pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 174 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 174 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 174 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 174 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 174 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 174 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 174 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 174 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 174 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 174 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10120 38080 N DO 174 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_unit.state_q.copy_a\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 10880 ) N ;
    - u_unit.state_q.copy_b\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 24480 ) FS ;
    - u_unit.state_q.copy_c\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 38080 ) N ;
    - clock_leaf_a sky130_fd_sc_hd__clkbuf_4 + PLACED ( 30360 10880 ) N ;
    - clock_leaf_b sky130_fd_sc_hd__clkbuf_4 + PLACED ( 30360 24480 ) FS ;
    - clock_leaf_c sky130_fd_sc_hd__clkbuf_4 + PLACED ( 30360 38080 ) N ;
    - clock_leaf_shared sky130_fd_sc_hd__clkbuf_4 + PLACED ( 70380 29920 ) FS ;
    - scan_lockup_0_0 sky130_fd_sc_hd__dlxtn_1 + PLACED ( 60260 29920 ) FS ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 80500 16320 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 50370 500 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_leaf_a A ) ( clock_leaf_b A ) ( clock_leaf_c A ) ( clock_leaf_shared A ) + USE CLOCK ;
    - clock_a ( clock_leaf_a X ) ( u_unit.state_q.copy_a\[0\]$_DFF_PN0_ CLK ) ( ANTENNA_1 DIODE ) + USE CLOCK ;
    - clock_b ( clock_leaf_b X ) ( u_unit.state_q.copy_b\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clock_c ( clock_leaf_c X ) ( u_unit.state_q.copy_c\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clock_shared ( clock_leaf_shared X ) ( scan_lockup_0_0 GATE_N ) + USE CLOCK ;
END NETS
END DESIGN
