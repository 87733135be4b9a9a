VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 156168 79110 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2852 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 1080 77760 FS DO 2852 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_table_sram.u_macro fakeregfile_128x64 + FIXED ( 41080 5424 ) FN ;
    - u_header_sram.u_macro fakeram7_64x28 + FIXED ( 109080 5424 ) N ;
    - u_operand_sram.u_macro fakeram7_64x256 + FIXED ( 63080 16224 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 78108 0 ) N ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20012 0 ) N ;
    - tsv_cmd[0] + NET tsv_cmd[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30044 79110 ) S ;
    - tsv_rd_valid + NET tsv_rd_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 100028 0 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ;
    - req_valid[0] ( PIN req_valid[0] ) ;
    - tsv_cmd[0] ( PIN tsv_cmd[0] ) ;
    - tsv_rd_valid ( PIN tsv_rd_valid ) ;
END NETS
END DESIGN
