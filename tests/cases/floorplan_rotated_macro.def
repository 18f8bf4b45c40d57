VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kuduro_mcd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2189280 1500660 ) ;
COMPONENTS 2 ;
    - u_window.u_lb0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 71820 ) FS ;
    - u_window.u_lb1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 343980 ) S ;
END COMPONENTS
PINS 2 ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 40000 ) E ;
    - mask_valid + NET mask_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2189280 20000 ) W ;
END PINS
END DESIGN
