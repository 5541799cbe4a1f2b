VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 62500 ) ;
COMPONENTS 1 ;
- u_abank0.u_macro fakeram_256x64 + FIXED ( 60000 30000 ) N ;
END COMPONENTS
PINS 2 ;
- rpt_valid + NET rpt_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 50000 0 ) N ;
- eig_valid + NET eig_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 10000 ) N ;
END PINS
NETS 2 ;
- rpt_valid ( PIN rpt_valid ) ;
- eig_valid ( PIN eig_valid ) ;
END NETS
END DESIGN
