VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lvd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3540000 1780380 ) ;
COMPONENTS 10 ;
    - u_cand_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2453090 1549270 ) N ;
    - u_met_ram\[0\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1577700 ) N ;
    - u_met_ram\[1\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 804560 1577700 ) N ;
    - u_met_ram\[2\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 892080 ) FS ;
    - u_met_ram\[3\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 804560 892080 ) FS ;
    - u_met_ram\[4\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2160000 11340 ) W ;
    - u_met_ram\[5\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2947240 11340 ) E ;
    - u_met_ram\[6\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3338580 11340 ) E ;
    - u_met_ram\[7\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3338580 984560 ) E ;
    - u_sym_ram.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 2453090 932080 ) FS ;
END COMPONENTS
END DESIGN
