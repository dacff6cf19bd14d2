VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfib_way ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 143154 198720 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 2651 BY 1 STEP 54 0 ;
ROW ROW_733 asap7sc7p5t 0 198180 N DO 2651 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - g_ram[0].u_sram.u_ram fakeram_256x128 + FIXED ( 11880 114432 ) N ;
    - g_ram[1].u_sram.u_ram fakeram_256x128 + FIXED ( 11880 312 ) N ;
    - g_ram[2].u_sram.u_ram fakeram_256x128 + FIXED ( 28600 114432 ) FN ;
    - g_ram[3].u_sram.u_ram fakeram_256x128 + FIXED ( 28600 312 ) FS ;
    - g_ram[4].u_sram.u_ram fakeram_256x128 + FIXED ( 69134 114432 ) N ;
    - g_ram[5].u_sram.u_ram fakeram_256x128 + FIXED ( 69134 312 ) FS ;
    - g_ram[6].u_sram.u_ram fakeram_256x128 + FIXED ( 85854 114432 ) FN ;
    - g_ram[7].u_sram.u_ram fakeram_256x128 + FIXED ( 85854 312 ) S ;
    - g_ram[8].u_sram.u_ram fakeram_256x128 + FIXED ( 126434 114432 ) N ;
    - g_ram[9].u_sram.u_ram fakeram_256x128 + FIXED ( 126434 312 ) FS ;
    - key_register_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 90180 ) N ;
    - key_register_1 SDFHx1_ASAP7_75t_R + PLACED ( 5022 90450 ) FS ;
    - key_register_2 SDFHx1_ASAP7_75t_R + PLACED ( 6022 90180 ) N ;
    - mode_buffer BUFx2_ASAP7_75t_R + PLACED ( 8022 90180 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + FIXED ( 143104 101724 ) N ;
    - near_key_data[0] + NET near_key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M2 ( -9 -50 ) ( 9 50 ) + FIXED ( 71500 198670 ) N ;
    - near_key_data[1] + NET near_key_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M2 ( -50 -9 ) ( 50 9 ) + FIXED ( 143104 90045 ) N ;
    - far_key_data[1] + NET far_key_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M2 ( -50 -9 ) ( 50 9 ) + FIXED ( 50 95085 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -50 -16 ) ( 50 16 ) + FIXED ( 143104 100032 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + FIXED ( 143104 100512 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 143154 * )
      NEW M3 120 + SHAPE STRIPE ( 50000 84500 ) ( * 114000 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( key_register_0 CLK ) ( key_register_1 CLK ) ( key_register_2 CLK ) ;
    - near_key_data[0] ( PIN near_key_data[0] ) ( key_register_0 D ) ;
    - near_key_data[1] ( PIN near_key_data[1] ) ( key_register_1 D ) ( key_register_2 D ) ;
    - far_key_data[1] ( PIN far_key_data[1] ) ( key_register_1 QN ) ;
    - scan_en ( PIN scan_en ) ( key_register_1 SE ) ;
    - test_mode ( PIN test_mode ) ( mode_buffer A ) ;
    - scan_enable_copy ( mode_buffer Y ) ( key_register_2 SE ) ;
END NETS
END DESIGN
