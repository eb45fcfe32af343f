VERSION 5.8 ;
DESIGN vxu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 38880 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
