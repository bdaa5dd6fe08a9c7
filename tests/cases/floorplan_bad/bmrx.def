VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bmrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 172368 109620 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3112 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 2160 107190 FS DO 3112 BY 1 STEP 54 0 ;
REGIONS 6 ;
    - detect ( 2160 2160 ) ( 60508 107460 ) ;
    - replay ( 69868 2160 ) ( 84028 69360 ) ( 101788 2160 ) ( 115948 69360 ) ;
    - control ( 60508 69860 ) ( 81888 107460 ) ( 81888 69860 ) ( 90528 104220 ) ( 90528 69860 ) ( 125308 107460 ) ;
    - gates ( 81888 104220 ) ( 90528 107460 ) ;
    - gain ( 125308 2160 ) ( 165888 64924 ) ( 143028 64924 ) ( 165888 107460 ) ;
    - output ( 165888 2160 ) ( 170208 107460 ) ;
END REGIONS
COMPONENTS 11 ;
    - u_back.u_replay.g_slice\[0\].g_half\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 61008 2160 ) FN ;
    - u_back.u_replay.g_slice\[0\].g_half\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 84528 2160 ) N ;
    - u_back.u_replay.g_slice\[1\].g_half\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 61008 35760 ) FN ;
    - u_back.u_replay.g_slice\[1\].g_half\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 84528 35760 ) N ;
    - u_back.u_replay.g_slice\[2\].g_half\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 92928 2160 ) N ;
    - u_back.u_replay.g_slice\[2\].g_half\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 116448 2160 ) N ;
    - u_back.u_replay.g_slice\[3\].g_half\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 92928 35760 ) FN ;
    - u_back.u_replay.g_slice\[3\].g_half\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 116448 35760 ) N ;
    - u_cache.u_sram.u_macro fakeram_256x64 + FIXED ( 125808 65424 ) N ;
    - u_front.u_input_stage.word_q_reg\[0\] SDFHx1_ASAP7_75t_R + REGION detect + PLACED ( 3024 103140 ) N ;
    - u_back.u_output.data_q_reg\[0\] SDFHx1_ASAP7_75t_R + REGION output + PLACED ( 168480 100710 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 86172 109578 ) N ;
    - conv_data[0] + NET conv_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 103596 ) N ;
    - conv_data[8] + NET conv_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40044 109578 ) N ;
    - eq_data[0] + NET eq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 172326 100716 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
