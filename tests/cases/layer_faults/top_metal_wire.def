VERSION 5.8 ;
DESIGN fault ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 0 ) ( 90000 0 ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 X ) ( u2 A ) + ROUTED Metal2 ( 100 100 ) ( 100 900 ) NEW Metal3 ( 100 900 ) ( 900 900 ) + USE SIGNAL ;
    - b ( u3 X ) ( u4 A ) + ROUTED Metal5 ( 100 100 ) ( 100 900 ) NEW TopMetal1 ( 100 900 ) ( 900 900 ) + USE SIGNAL ;
END NETS
END DESIGN
