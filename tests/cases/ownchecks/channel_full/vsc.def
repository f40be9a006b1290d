VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 110000 ) ;
ROW ROW_0 CoreSite 40000 0 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 40000 3780 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 40000 7560 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 40000 11340 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 40000 15120 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 40000 18900 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 40000 22680 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 40000 26460 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 40000 30240 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 40000 34020 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 40000 37800 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 40000 41580 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 40000 45360 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 40000 49140 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 40000 52920 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 40000 56700 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 40000 60480 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 40000 64260 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 40000 68040 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 40000 71820 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 40000 75600 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 40000 79380 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 40000 83160 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 40000 86940 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 40000 90720 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 40000 94500 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 40000 98280 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 40000 102060 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 40000 105840 N DO 41 BY 1 STEP 480 0 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 261 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 261 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 261 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 261 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 261 STEP 420 LAYER Metal5 ;
GCELLGRID X 0 DO 10 STEP 10000 ;
GCELLGRID Y 0 DO 11 STEP 10000 ;
COMPONENTS 4 ;
- u_lane0 vsc_lane + FIXED ( 0 60000 ) N ;
- u_lane1 vsc_lane + FIXED ( 0 0 ) N ;
- u_lane2 vsc_lane + FIXED ( 60000 60000 ) FN ;
- u_lane3 vsc_lane + FIXED ( 60000 0 ) FN ;
END COMPONENTS
NETS 37 ;
- in_0 ;
- in_1 ;
- in_2 ;
- in_3 ;
- in_4 ;
- in_5 ;
- in_6 ;
- in_7 ;
- in_8 ;
- in_9 ;
- in_10 ;
- in_11 ;
- in_12 ;
- in_13 ;
- in_14 ;
- in_15 ;
- in_16 ;
- in_17 ;
- in_18 ;
- in_19 ;
- in_20 ;
- in_21 ;
- in_22 ;
- in_23 ;
- vox_0 ;
- vox_1 ;
- vox_2 ;
- vox_3 ;
- vox_4 ;
- vox_5 ;
- vox_6 ;
- vox_7 ;
- vox_8 ;
- vox_9 ;
- bsum_0 ;
- bsum_1 ;
- bsum_2 ;
END NETS
END DESIGN
