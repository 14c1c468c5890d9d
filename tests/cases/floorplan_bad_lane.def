VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138402 177930 ) ;
COMPONENTS 11 ;
    - g_bank[0].u_bank.u_macro fakeregfile_128x64 + FIRM ( 26280 55350 ) N ;
    - g_bank[1].u_bank.u_macro fakeregfile_128x64 + FIRM ( 26280 88950 ) N ;
    - g_bank[2].u_bank.u_macro fakeregfile_128x64 + FIRM ( 34640 55350 ) N ;
    - g_bank[3].u_bank.u_macro fakeregfile_128x64 + FIRM ( 34640 88950 ) FN ;
    - g_bank[4].u_bank.u_macro fakeregfile_128x64 + FIRM ( 95472 55350 ) N ;
    - g_bank[5].u_bank.u_macro fakeregfile_128x64 + FIRM ( 95472 88950 ) N ;
    - g_bank[6].u_bank.u_macro fakeregfile_128x64 + FIRM ( 103832 55350 ) FN ;
    - g_bank[7].u_bank.u_macro fakeregfile_128x64 + FIRM ( 103832 88950 ) W ;
    - stray_buffer BUFx4_ASAP7_75t_R + PLACED ( 43200 60000 ) N ;
    - filler_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 120000 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 62000 120000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -108 ) ( 12 108 ) + FIXED ( 69000 177822 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -108 ) ( 12 108 ) + FIXED ( 30000 177822 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -108 ) ( 12 108 ) + FIXED ( 31000 108 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M5 ( -60 -5000 ) ( 60 5000 ) + FIXED ( 300 88965 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 300 0 ) ( 300 177930 )
      NEW M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 177930 ) ;
END SPECIALNETS
END DESIGN
