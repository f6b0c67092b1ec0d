VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b\[0\] INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - spare_00_inverter_0 INVx1_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 7020 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 1125 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M3 ( 1125 0 ) ( * 1233 )
      NEW M2 ( 1125 1233 ) VIA23
      NEW M1 ( 1125 1233 ) VIA12 ;
    - n1 ( u_a Y ) ( u_b\[0\] A ) + USE SIGNAL
      + ROUTED M2 ( 1215 1305 ) ( 3069 * )
      NEW M1 ( 1215 1305 ) VIA12
      NEW M1 ( 3069 1305 ) VIA12 ;
    - spare_00_tied_0 ( spare_00_input_tie_0 L ) ( spare_00_inverter_0 A ) + USE SIGNAL
      + ROUTED M2 ( 4869 1233 ) ( 5067 * )
      NEW M1 ( 5067 1233 ) VIA12 ;
END NETS
END DESIGN
