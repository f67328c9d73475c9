# ------------------------------------------------------------------
# pins.def -- pins off their edge, layer and supply layer
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anemone_pmi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
PINS 4 ;
- est_valid + NET est_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 84 )
    + PLACED ( 10000 0 ) N ;
- rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 84 )
    + PLACED ( 30000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( 0 -12 ) ( 84 12 )
    + PLACED ( 0 5000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M6 ( -144 0 ) ( 144 10000 )
    + FIXED ( 20000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
- est_valid ( PIN est_valid ) ;
- rpt_valid ( PIN rpt_valid ) ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
