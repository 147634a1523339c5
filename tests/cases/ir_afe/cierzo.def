VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cierzo_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2949000 2949000 ) ;
COMPONENTS 2 ;
    - u_afe cierzo_afe + FIXED ( 1942560 355320 ) N ;
    - u_core.u_host.u_config.state_reg sg13g2_dfrbpq_1 + PLACED ( 1500000 2400000 ) N ;
END COMPONENTS
END DESIGN
