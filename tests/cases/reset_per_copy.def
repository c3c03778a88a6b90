# The same flops with a reset buffer in each copy's rows; the check must pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reset_case ;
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
COMPONENTS 6 ;
    - u_unit.state_q.copy_a\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 10880 ) N ;
    - u_unit.state_q.copy_b\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 24480 ) FS ;
    - u_unit.state_q.copy_c\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 38080 ) N ;
    - reset_buffer_a sky130_fd_sc_hd__buf_4 + PLACED ( 30360 10880 ) N ;
    - reset_buffer_b sky130_fd_sc_hd__buf_4 + PLACED ( 30360 24480 ) FS ;
    - reset_buffer_c sky130_fd_sc_hd__buf_4 + PLACED ( 30360 38080 ) N ;
END COMPONENTS
PINS 1 ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 50370 500 ) N ;
END PINS
NETS 4 ;
    - rst_n ( PIN rst_n ) ( reset_buffer_a A ) ( reset_buffer_b A ) ( reset_buffer_c A ) + USE SIGNAL ;
    - reset_a ( reset_buffer_a X ) ( u_unit.state_q.copy_a\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - reset_b ( reset_buffer_b X ) ( u_unit.state_q.copy_b\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - reset_c ( reset_buffer_c X ) ( u_unit.state_q.copy_c\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
