# The same cells with copy_b of state_q[0] moved to row 5, 10.88 um from copies a and c: the check must pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN separation_case ;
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
COMPONENTS 8 ;
    - u_unit.state_q.copy_a\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 10880 ) N ;
    - u_unit.state_q.copy_b\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 24480 ) FS ;
    - u_unit.state_q.copy_c\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 38080 ) N ;
    - u_unit.state_q.copy_a\[1\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 50140 10880 ) N ;
    - u_unit.state_q.copy_b\[1\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 50140 24480 ) FS ;
    - u_unit.state_q.copy_c\[1\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 50140 38080 ) N ;
    - reset_buffer_7 sky130_fd_sc_hd__buf_2 + PLACED ( 30120 38080 ) N ;
    - voter_3 sky130_fd_sc_hd__maj3_1 + PLACED ( 30120 21760 ) N ;
END COMPONENTS
NETS 2 ;
    - reset_c ( reset_buffer_7 X ) ( u_unit.state_q.copy_c\[0\]$_DFF_PN0_ RESET_B ) ( u_unit.state_q.copy_c\[1\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - state_0 ( voter_3 X ) ( u_unit.state_q.copy_a\[0\]$_DFF_PN0_ D ) ( u_unit.state_q.copy_b\[0\]$_DFF_PN0_ D ) ( u_unit.state_q.copy_c\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
