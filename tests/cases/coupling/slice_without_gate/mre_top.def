VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 12 DO 400 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 400 STEP 48 LAYER M5 ;
TRACKS X 45 DO 500 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 400 STEP 48 LAYER M4 ;
COMPONENTS 4 ;
    - u_agg BUFx2_ASAP7_75t_R + PLACED ( 1000 5000 ) N ;
    - u_sink INVx1_ASAP7_75t_R + PLACED ( 15000 5000 ) N ;
    - u_scan_buf BUFx2_ASAP7_75t_R + PLACED ( 15000 6000 ) N ;
    - u_slice0 mre_slice + FIXED ( 16000 0 ) N ;
END COMPONENTS
PINS 16 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - agg_in + NET agg_in + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - csr_valid + NET csr_valid + DIRECTION INPUT + USE SIGNAL ;
    - bus0 + NET bus0 + DIRECTION INPUT + USE SIGNAL ;
    - bus1 + NET bus1 + DIRECTION INPUT + USE SIGNAL ;
    - bus2 + NET bus2 + DIRECTION INPUT + USE SIGNAL ;
    - bus3 + NET bus3 + DIRECTION INPUT + USE SIGNAL ;
    - bus4 + NET bus4 + DIRECTION INPUT + USE SIGNAL ;
    - bus5 + NET bus5 + DIRECTION INPUT + USE SIGNAL ;
    - bus6 + NET bus6 + DIRECTION INPUT + USE SIGNAL ;
    - bus7 + NET bus7 + DIRECTION INPUT + USE SIGNAL ;
    - bus8 + NET bus8 + DIRECTION INPUT + USE SIGNAL ;
    - bus9 + NET bus9 + DIRECTION INPUT + USE SIGNAL ;
    - bus10 + NET bus10 + DIRECTION INPUT + USE SIGNAL ;
    - bus11 + NET bus11 + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 0 2892 ) ( 20000 * ) ;
END SPECIALNETS
NETS 18 ;
    - scan_en ( PIN scan_en ) ( u_scan_buf A ) + USE SIGNAL
      + ROUTED M4 ( 1000 972 ) ( 15000 * )
      NEW M4 ( 15000 972 ) VIA45 ;
    - agg ( u_agg Y ) ( u_sink A ) + USE SIGNAL
      + ROUTED M4 ( 1000 1068 ) ( 11000 * )
      NEW M5 ( 11000 1068 ) ( * 1020 )
      NEW M4 ( 11000 1020 ) ( 15000 * )
      NEW M4 ( 11000 1068 ) VIA45
      NEW M4 ( 11000 1020 ) VIA45 ;
    - agg_in ( PIN agg_in ) ( u_agg A ) + USE SIGNAL
      + ROUTED M4 ( 500 1452 ) ( 1000 * ) ;
    - scan_en_slice ( u_scan_buf Y ) ( u_slice0 scan_en ) + USE SIGNAL
      + ROUTED M4 ( 16000 492 ) ( 17000 * ) ;
    - rst_n ( PIN rst_n ) ( u_slice0 rst_n ) + USE SIGNAL
      + ROUTED M4 ( 16000 252 ) ( 17000 * 9 ) ;
    - csr_valid ( PIN csr_valid ) ( u_slice0 csr_valid ) + USE SIGNAL
      + ROUTED M4 ( 16000 108 ) ( 17000 * )
      NEW M4 ( 16000 108 ) RECT ( -20 -12 20 12 ) ;
    - bus0 ( PIN bus0 ) + USE SIGNAL
      + ROUTED M4 ( 1000 1932 ) ( 4000 * ) ;
    - bus1 ( PIN bus1 ) + USE SIGNAL
      + ROUTED M4 ( 1000 1980 ) ( 4000 * ) ;
    - bus2 ( PIN bus2 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2028 ) ( 4000 * ) ;
    - bus3 ( PIN bus3 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2076 ) ( 4000 * ) ;
    - bus4 ( PIN bus4 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2124 ) ( 4000 * ) ;
    - bus5 ( PIN bus5 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2172 ) ( 4000 * ) ;
    - bus6 ( PIN bus6 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2220 ) ( 4000 * ) ;
    - bus7 ( PIN bus7 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2268 ) ( 4000 * ) ;
    - bus8 ( PIN bus8 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2316 ) ( 4000 * ) ;
    - bus9 ( PIN bus9 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2364 ) ( 4000 * ) ;
    - bus10 ( PIN bus10 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2412 ) ( 4000 * ) ;
    - bus11 ( PIN bus11 ) + USE SIGNAL
      + ROUTED M4 ( 1000 2460 ) ( 4000 * ) ;
END NETS
END DESIGN
