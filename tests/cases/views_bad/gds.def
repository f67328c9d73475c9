# ------------------------------------------------------------------
# gds.def -- components that gds_bad.py leaves out or empties
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anemone_pmi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 4 ;
- u_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- u_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_fill_0 FILLER_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- u_ram fakeram7_128x64 + FIXED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
