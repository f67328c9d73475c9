# ------------------------------------------------------------------
# anemone_pmi.def -- floorplan that breaks every checked rule
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anemone_pmi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 5000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 30240 N DO 5000 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - u_trk.u_grid.u_macro fakeram7_256x256 + FIXED ( 20000 40000 ) N + HALO 2160 2160 2160 2160 ;
    - u_trk.u_grid_0.u_macro fakeram_256x64 + FIXED ( 100000 20000 ) W ;
    - u_cap.u_ram_pol0.u_macro fakeram_256x128 + FIXED ( 150000 5000 ) N + HALO 2160 2160 2160 2160 ;
    - u_proj.operand_q_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 200016 2160 ) N ;
    - u_proj.operand_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 210006 2160 ) N ;
END COMPONENTS

PINS 2 ;
    - est_data[0] + NET est_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50000 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M9 ( -40 -40 ) ( 40 40 ) + PLACED ( 150000 99960 ) N ;
END PINS

NETS 2 ;
    - est_data[0] ( PIN est_data[0] ) ( u_proj.operand_q_0 D ) ;
    - rpt_valid ( PIN rpt_valid ) ( u_proj.operand_q_1 QN ) ;
END NETS

END DESIGN
