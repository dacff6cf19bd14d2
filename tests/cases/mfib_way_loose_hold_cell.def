VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfib_way ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - key_register DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 270 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2052 270 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 3024 270 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - near_key_valid + NET near_key_valid + DIRECTION INPUT + USE SIGNAL ;
    - near_key_write + NET near_key_write + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( key_register CLK ) + USE SIGNAL ;
    - near_key_valid ( PIN near_key_valid ) ( hold1 A ) + USE SIGNAL ;
    - held_valid ( hold1 Y ) ( key_register D ) + USE SIGNAL ;
    - near_key_write ( PIN near_key_write ) ( hold2 A ) + USE SIGNAL ;
    - held_write ( hold2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
