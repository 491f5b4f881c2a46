VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tag_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102000 226000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1808 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 223560 N DO 1808 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - sram0 fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - sram1 fakeram_256x128 + FIXED ( 2160 86160 ) FN ;
    - sram2 fakeram_256x128 + FIXED ( 50416 2160 ) N ;
    - sram3 fakeram_256x128 + FIXED ( 50416 86160 ) N ;
    - sram4 fakeram_256x128 + FIXED ( 83072 2160 ) N ;
    - sram5 fakeram_256x128 + FIXED ( 83072 86160 ) N ;
    - chain0_first SDFHx1_ASAP7_75t_SL + PLACED ( 20000 200070 ) N ;
    - u_reset_sync.stage1_n SDFHx1_ASAP7_75t_SL + PLACED ( 24000 200070 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_SL + PLACED ( 28000 200070 ) N ;
    - scan_out_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 32000 200070 ) N ;
    - chain2_first SDFHx1_ASAP7_75t_SL + PLACED ( 36000 200070 ) N ;
    - chain2_buffer BUFx2_ASAP7_75t_R + PLACED ( 19000 100170 ) N ;
    - u_sync.meta SDFHx1_ASAP7_75t_SL + PLACED ( 40000 200070 ) N ;
    - chain3_first SDFHx1_ASAP7_75t_SL + PLACED ( 44000 200070 ) N ;
    - chain3_second SDFHx1_ASAP7_75t_SL + PLACED ( 48000 200070 ) N ;
    - clk_buffer BUFx2_ASAP7_75t_R + PLACED ( 52000 200070 ) N ;
    - res_valid_buffer BUFx2_ASAP7_75t_SL + PLACED ( 56000 200070 ) N ;
END COMPONENTS
PINS 14 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 225958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14000 225958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18000 225958 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 225958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26000 225958 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 225958 ) N ;
    - wb_ready + NET wb_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34000 225958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51000 225958 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -40 -80 ) ( 40 80 )
        + PLACED ( 55000 225920 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 225958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 74000 225958 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78000 225958 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82000 225958 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( clk_buffer A ) + USE CLOCK ;
    - clk_buffered ( clk_buffer Y ) ( chain0_first CLK ) ( u_reset_sync.stage1_n CLK ) ( chain1_first CLK )
      ( chain2_first CLK ) ( u_sync.meta CLK ) ( chain3_first CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( chain3_second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_first SE ) ( u_reset_sync.stage1_n SE ) ( chain1_first SE ) ( chain2_first SE )
      ( u_sync.meta SE ) ( chain3_first SE ) ( chain3_second SE ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( chain0_first D ) + USE SIGNAL ;
    - wb_ready ( PIN wb_ready ) ( chain2_first D ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( res_valid_buffer Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL ;
    - chain0_link ( chain0_first QN ) ( u_reset_sync.stage1_n SI ) ( u_reset_sync.stage1_n D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_reset_sync.stage1_n QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL ;
    - chain1_output ( chain1_first QN ) ( res_valid_buffer A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_1_tie L ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first SI ) + USE SIGNAL ;
    - chain2_link ( chain2_first QN ) ( chain2_buffer A ) ( u_sync.meta D ) + USE SIGNAL ;
    - chain2_buffered ( chain2_buffer Y ) ( u_sync.meta SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_sync.meta QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_first SI ) + USE SIGNAL ;
    - chain3_link ( chain3_first QN ) ( chain3_second SI ) ( chain3_second D ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_second QN ) + USE SIGNAL ;
END NETS
END DESIGN
