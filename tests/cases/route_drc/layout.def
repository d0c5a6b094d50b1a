VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 10000 20000 ) ( 10000 10000 ) ( 20000 10000 ) ( 20000 0 ) ;
END DESIGN
