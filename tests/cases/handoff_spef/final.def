VERSION 5.8 ;
DESIGN mlse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72198 105570 ) ;
END DESIGN
