VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10080 ) ( 100000 10080 )
    NEW TopMetal1 5000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
    NEW Metal1 0 + SHAPE STRIPE ( 20000 10080 ) Via1_XX ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 13860 ) ( 100000 13860 ) ;
END SPECIALNETS
END DESIGN
