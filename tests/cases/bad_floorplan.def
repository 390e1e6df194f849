VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 30240 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_window.u_macro fakeram_256x64 + FIXED ( 20000 10000 ) E ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 15000 2160 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 30000 30240 ) N ;
    - core_gate ICGx1_ASAP7_75t_L + PLACED ( 8000 2430 ) FS ;
    - reg_gate ICGx1_ASAP7_75t_L + PLACED ( 12000 2430 ) FS ;
END COMPONENTS
PINS 9 ;
    - reply_valid + NET reply_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 0 50000 ) E ;
    - reply_data[0] + NET reply_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 0 40000 ) E ;
    - reply_data[1] + NET reply_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -16 -160 ) ( 16 160 ) + PLACED ( 0 45000 ) E ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 0 10000 ) E ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -20 -200 ) ( 20 200 ) + PLACED ( 60000 5000 ) W ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 60000 8000 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 60000 9000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 60000 10000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 60000 11000 ) W ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT
      RECT ( 29000 29000 ) ( 32000 32000 ) ;
END BLOCKAGES
NETS 9 ;
    - core_clk ( PIN core_clk ) ( core_gate CLK ) ;
    - reg_clk ( PIN reg_clk ) ( reg_gate CLK ) ;
    - core_gated ( core_gate GCLK ) ( first_flop CLK ) ;
    - reg_gated ( reg_gate GCLK ) ( second_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) ;
    - first_out ( first_flop QN ) ( second_flop SI ) ;
    - scan_out[0] ( second_flop QN ) ( PIN scan_out[0] ) ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) ( core_gate SE ) ( reg_gate SE ) ;
    - reply_valid ( PIN reply_valid ) ( stray_buffer A ) ;
END NETS
END DESIGN
