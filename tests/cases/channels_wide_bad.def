# Test layout for the channel check: four partitions and a spine SRAM, channels of 12 and 6 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256440 400800 ) ;
COMPONENTS 5 ;
- u_subtree0 mrt_subtree + PLACED ( 0 206400 ) FN ;
- u_subtree1 mrt_subtree + PLACED ( 0 0 ) FN ;
- u_subtree2 mrt_subtree + PLACED ( 165720 200400 ) N ;
- u_subtree3 mrt_subtree + PLACED ( 165720 0 ) N ;
- u_root_queue0 fakeram7_64x256 + PLACED ( 111000 170000 ) N ;
END COMPONENTS
END DESIGN
