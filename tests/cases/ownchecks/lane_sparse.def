VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1390560 1806840 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 2877 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 805140 N DO 2877 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 808920 FS DO 2877 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 1799280 FS DO 2877 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_sram0 RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 4800 1417500 ) N ;
- u_sram1 RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 699840 1417500 ) N ;
- u_sram2 RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
- u_sram3 RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 699840 3780 ) FS ;
- u_buf0 sg13g2_buf_2 + PLACED ( 600000 805140 ) N ;
- u_buf1 sg13g2_buf_2 + PLACED ( 610080 805140 ) N ;
- u_flop0 sg13g2_sdfbbp_1 + PLACED ( 620160 805140 ) N ;
- u_fill0 sg13g2_fill_2 + PLACED ( 600000 808920 ) FS ;
END COMPONENTS
END DESIGN
