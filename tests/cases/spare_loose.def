VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfib ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - spare_g01_inv2 INVx2_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - spare_g01_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 1620 1080 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 1782 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_g01_lo ( spare_g01_tielo L ) ( spare_g01_inv2 A ) ( spare_g01_nand2 A ) ( spare_g01_nand2 B ) ;
    - spare_g01_hi ( spare_g01_tiehi H ) ;
END NETS
END DESIGN
