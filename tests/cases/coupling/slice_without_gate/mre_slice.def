VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
TRACKS X 12 DO 80 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 80 STEP 48 LAYER M4 ;
COMPONENTS 3 ;
    - reset_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 500 500 ) N ;
    - u_enable AND2x2_ASAP7_75t_R + PLACED ( 1500 1500 ) N ;
    - u_group_table.u_table.u_ram fakeram_256x128 + FIXED ( 2000 2000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - csr_valid + NET csr_valid + DIRECTION INPUT + USE SIGNAL ;
    - csr_rdata + NET csr_rdata + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( reset_q$_DFF_P_ CLK ) ( u_group_table.u_table.u_ram clk ) + USE CLOCK
      + ROUTED M5 ( 60 100 ) ( * 3000 ) ;
    - rst_n ( PIN rst_n ) ( reset_q$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M5 ( 252 100 ) ( * 1000 ) ;
    - scan_en ( PIN scan_en ) ( reset_q$_DFF_P_ SE ) + USE SIGNAL
      + ROUTED M5 ( 444 100 ) ( * 1000 ) ;
    - csr_valid ( PIN csr_valid ) ( u_group_table.u_table.u_ram we_in ) + USE SIGNAL
      + ROUTED M5 ( 636 100 ) ( * 1000 ) ;
    - reset_q ( reset_q$_DFF_P_ QN ) ( u_enable A ) + USE SIGNAL
      + ROUTED M4 ( 500 1020 ) ( 1500 * ) ;
    - enable ( u_enable Y ) + USE SIGNAL
      + ROUTED M4 ( 1500 1500 ) ( 2500 * ) ;
    - csr_rdata ( PIN csr_rdata ) ( u_group_table.u_table.u_ram rd_out[0] ) + USE SIGNAL
      + ROUTED M4 ( 2000 3012 ) ( 3500 * ) ;
END NETS
END DESIGN
