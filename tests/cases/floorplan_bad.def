VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adj_resolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 88830 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_bank0.u_data.u_macro fakeram7_256x256 + FIXED ( 1080 3000 ) N ;
    - u_bank1.u_data.u_macro fakeram7_256x256 + FIXED ( 87480 54000 ) W ;
    - u_bank2.u_data.u_macro fakeram7_256x256 + FIXED ( 193320 54000 ) W ;
    - u_bank3.u_data.u_macro fakeram7_256x256 + FIXED ( 279720 54000 ) W ;
    - u_bank0.u_tag.u_macro fakeram7_256x32 + FIXED ( 43200 29440 ) E ;
    - u_bank1.u_tag.u_macro fakeram7_256x32 + FIXED ( 129600 29440 ) E ;
    - u_bank2.u_tag.u_macro fakeram7_256x32 + FIXED ( 235440 29440 ) E ;
    - u_bank3.u_tag.u_macro fakeram7_256x32 + FIXED ( 321840 60000 ) E ;
    - u_pmt.u_context.u_macro fakeregfile_128x64 + FIXED ( 10000 10800 ) N ;
    - u_rob.u_adj_hi.u_macro fakeregfile_128x64 + FIXED ( 385344 54000 ) N ;
    - u_rob.u_adj_lo.u_macro fakeregfile_128x64 + FIXED ( 409968 54000 ) N ;
    - u_rob.u_handle.u_macro fakeregfile_128x64 + FIXED ( 434592 54000 ) N ;
    - u_seq.cell0 DFFHQNx1_ASAP7_75t_R + PLACED ( 86000 54000 ) N ;
END COMPONENTS
PINS 4 ;
    - fib_valid + NET fib_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 300000 40000 ) W ;
    - rw_valid + NET rw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 300000 20000 ) W ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + FIXED ( 10000 0 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 180000 88830 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 299000 1080 ) ;
    - VSS ( * VSS ) + ROUTED M9 1600 + SHAPE STRIPE ( 6000 1080 ) ( 6000 87000 ) ;
END SPECIALNETS
END DESIGN
