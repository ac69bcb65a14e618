VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_dangling ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;

COMPONENTS 6 ;
  - first SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
  - second SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
  - third SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
  - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
  - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
  - hold3 HB4xp67_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
END COMPONENTS

PINS 4 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
  - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
  - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 8 ;
  - clk_core ( PIN clk_core ) ( first CLK ) ( second CLK ) ( third CLK ) + USE CLOCK ;
  - data_in ( PIN data_in ) ( first D ) ( second D ) ( third D ) ( first SI ) ;
  - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( third SE ) ;
  - first_q ( first QN ) ( hold1 A ) ( hold2 A ) ;
  - scan_link ( hold1 Y ) ( second SI ) ;
  - spare_link ( hold2 Y ) ( hold3 A ) ;
  - spare_end ( hold3 Y ) ;
  - data_out ( second QN ) ( third SI ) ( PIN data_out ) ;
END NETS

END DESIGN
