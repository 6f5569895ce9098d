# Reduced from a placed layout by tests/cases/floorplan/reduce.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN illiniza ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2124360 ) ( 1273920 2124360 ) ( 1273920 1168020 ) ( 2123520 1168020 ) ( 2123520 0 ) ;
ROW ROW_1_1 CoreSite 3840 7560 FS DO 325 BY 1 STEP 480 0 ;
ROW ROW_2_1 CoreSite 3840 11340 N DO 325 BY 1 STEP 480 0 ;
ROW ROW_3_1 CoreSite 3840 15120 FS DO 325 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_hidden_memory.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 180000 3780 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane0.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1334880 173880 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane0.u_weights_layer1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1334880 457380 ) N + HALO 20000 20000 20000 20000 ;
    - u_lane1.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1334880 669060 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane1.u_weights_layer1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1334880 952560 ) N + HALO 20000 20000 20000 20000 ;
    - u_lane2.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 180000 1130220 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane2.u_weights_layer1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 180000 1413720 ) N + HALO 20000 20000 20000 20000 ;
    - u_lane3.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 180000 1625400 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane3.u_weights_layer1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 180000 1908900 ) N + HALO 20000 20000 20000 20000 ;
    - u_state_unit.u_unit_memory.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 180000 128520 ) FS + HALO 20000 20000 20000 20000 ;
END COMPONENTS
PINS 132 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2460 -581410 ) ( 2460 581410 )
        + LAYER TopMetal1 ( -100860 -581410 ) ( -95940 581410 )
        + LAYER TopMetal1 ( -199260 -581410 ) ( -194340 581410 )
        + LAYER TopMetal1 ( -297660 -581410 ) ( -292740 581410 )
        + LAYER TopMetal1 ( -396060 -581410 ) ( -391140 581410 )
        + LAYER TopMetal1 ( -494460 -581410 ) ( -489540 581410 )
        + LAYER TopMetal1 ( -592860 -581410 ) ( -587940 581410 )
        + LAYER TopMetal1 ( -691260 -581410 ) ( -686340 581410 )
        + LAYER TopMetal1 ( -789660 -581410 ) ( -784740 581410 )
        + LAYER TopMetal1 ( -888060 -581410 ) ( -883140 1535830 )
        + LAYER TopMetal1 ( -986460 -581410 ) ( -981540 1535830 )
        + LAYER TopMetal1 ( -1084860 -581410 ) ( -1079940 1535830 )
        + LAYER TopMetal1 ( -1183260 -581410 ) ( -1178340 1535830 )
        + LAYER TopMetal1 ( -1281660 -581410 ) ( -1276740 1535830 )
        + LAYER TopMetal1 ( -1380060 -581410 ) ( -1375140 1535830 )
        + LAYER TopMetal1 ( -1478460 -581410 ) ( -1473540 1535830 )
        + LAYER TopMetal1 ( -1576860 -581410 ) ( -1571940 1535830 )
        + LAYER TopMetal1 ( -1675260 -581410 ) ( -1670340 1535830 )
        + LAYER TopMetal1 ( -1773660 -581410 ) ( -1768740 1535830 )
        + LAYER TopMetal1 ( -1872060 -581410 ) ( -1867140 1535830 )
        + LAYER TopMetal1 ( -1970460 -581410 ) ( -1965540 1535830 )
        + LAYER TopMetal1 ( -2068860 -581410 ) ( -2063940 1535830 )
        + FIXED ( 2090240 584970 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2460 -581615 ) ( 2460 581615 )
        + LAYER TopMetal1 ( -100860 -581615 ) ( -95940 581615 )
        + LAYER TopMetal1 ( -199260 -581615 ) ( -194340 581615 )
        + LAYER TopMetal1 ( -297660 -581615 ) ( -292740 581615 )
        + LAYER TopMetal1 ( -396060 -581615 ) ( -391140 581615 )
        + LAYER TopMetal1 ( -494460 -581615 ) ( -489540 581615 )
        + LAYER TopMetal1 ( -592860 -581615 ) ( -587940 581615 )
        + LAYER TopMetal1 ( -691260 -581615 ) ( -686340 581615 )
        + LAYER TopMetal1 ( -789660 -581615 ) ( -784740 1536445 )
        + LAYER TopMetal1 ( -888060 -581615 ) ( -883140 1536445 )
        + LAYER TopMetal1 ( -986460 -581615 ) ( -981540 1536445 )
        + LAYER TopMetal1 ( -1084860 -581205 ) ( -1079940 1536035 )
        + LAYER TopMetal1 ( -1183260 -581205 ) ( -1178340 1536035 )
        + LAYER TopMetal1 ( -1281660 -581205 ) ( -1276740 1536035 )
        + LAYER TopMetal1 ( -1380060 -581205 ) ( -1375140 1536035 )
        + LAYER TopMetal1 ( -1478460 -581205 ) ( -1473540 1536035 )
        + LAYER TopMetal1 ( -1576860 -581205 ) ( -1571940 1536035 )
        + LAYER TopMetal1 ( -1675260 -581205 ) ( -1670340 1536035 )
        + LAYER TopMetal1 ( -1773660 -581205 ) ( -1768740 1536035 )
        + LAYER TopMetal1 ( -1872060 -581205 ) ( -1867140 1536035 )
        + LAYER TopMetal1 ( -1970460 -581615 ) ( -1965540 1536445 )
        + FIXED ( 2041040 584765 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1175040 360 ) N ;
    - feature_data[0] + NET feature_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1291680 1167660 ) N ;
    - feature_data[10] + NET feature_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1330080 1167660 ) N ;
    - feature_data[11] + NET feature_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1333920 1167660 ) N ;
    - feature_data[12] + NET feature_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1337760 1167660 ) N ;
    - feature_data[13] + NET feature_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1341600 1167660 ) N ;
    - feature_data[14] + NET feature_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1345440 1167660 ) N ;
    - feature_data[15] + NET feature_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1349280 1167660 ) N ;
    - feature_data[16] + NET feature_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1178100 ) N ;
    - feature_data[17] + NET feature_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1181880 ) N ;
    - feature_data[18] + NET feature_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1185660 ) N ;
    - feature_data[19] + NET feature_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1189440 ) N ;
    - feature_data[1] + NET feature_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1295520 1167660 ) N ;
    - feature_data[20] + NET feature_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1193220 ) N ;
    - feature_data[21] + NET feature_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1197000 ) N ;
    - feature_data[22] + NET feature_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1200780 ) N ;
    - feature_data[23] + NET feature_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1204560 ) N ;
    - feature_data[24] + NET feature_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1208340 ) N ;
    - feature_data[25] + NET feature_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1212120 ) N ;
    - feature_data[26] + NET feature_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1215900 ) N ;
    - feature_data[27] + NET feature_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1219680 ) N ;
    - feature_data[28] + NET feature_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1223460 ) N ;
    - feature_data[29] + NET feature_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1227240 ) N ;
    - feature_data[2] + NET feature_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1299360 1167660 ) N ;
    - feature_data[30] + NET feature_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1231020 ) N ;
    - feature_data[31] + NET feature_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1273560 1234800 ) N ;
    - feature_data[3] + NET feature_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1303200 1167660 ) N ;
    - feature_data[4] + NET feature_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1307040 1167660 ) N ;
    - feature_data[5] + NET feature_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1310880 1167660 ) N ;
    - feature_data[6] + NET feature_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1314720 1167660 ) N ;
    - feature_data[7] + NET feature_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1318560 1167660 ) N ;
    - feature_data[8] + NET feature_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1322400 1167660 ) N ;
    - feature_data[9] + NET feature_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1326240 1167660 ) N ;
    - feature_ready + NET feature_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1287840 1167660 ) N ;
    - feature_valid + NET feature_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1284000 1167660 ) N ;
    - frame_done + NET frame_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1185120 360 ) N ;
    - frame_start + NET frame_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1181760 360 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1195200 360 ) N ;
    - result_data[10] + NET result_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1228800 360 ) N ;
    - result_data[11] + NET result_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1232160 360 ) N ;
    - result_data[12] + NET result_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1235520 360 ) N ;
    - result_data[13] + NET result_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1238880 360 ) N ;
    - result_data[14] + NET result_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1242240 360 ) N ;
    - result_data[15] + NET result_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1245600 360 ) N ;
    - result_data[16] + NET result_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1248960 360 ) N ;
    - result_data[17] + NET result_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1252320 360 ) N ;
    - result_data[18] + NET result_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1255680 360 ) N ;
    - result_data[19] + NET result_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1259040 360 ) N ;
    - result_data[1] + NET result_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1198560 360 ) N ;
    - result_data[20] + NET result_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1262400 360 ) N ;
    - result_data[21] + NET result_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1265760 360 ) N ;
    - result_data[22] + NET result_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1269120 360 ) N ;
    - result_data[23] + NET result_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1272480 360 ) N ;
    - result_data[24] + NET result_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1275840 360 ) N ;
    - result_data[25] + NET result_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1279200 360 ) N ;
    - result_data[26] + NET result_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1282560 360 ) N ;
    - result_data[27] + NET result_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1285920 360 ) N ;
    - result_data[28] + NET result_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1289280 360 ) N ;
    - result_data[29] + NET result_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1292640 360 ) N ;
    - result_data[2] + NET result_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1201920 360 ) N ;
    - result_data[30] + NET result_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1296000 360 ) N ;
    - result_data[31] + NET result_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1299360 360 ) N ;
    - result_data[3] + NET result_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1205280 360 ) N ;
    - result_data[4] + NET result_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1208640 360 ) N ;
    - result_data[5] + NET result_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1212000 360 ) N ;
    - result_data[6] + NET result_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1215360 360 ) N ;
    - result_data[7] + NET result_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1218720 360 ) N ;
    - result_data[8] + NET result_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1222080 360 ) N ;
    - result_data[9] + NET result_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1225440 360 ) N ;
    - result_ready + NET result_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1188480 360 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1191840 360 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1070160 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1055040 ) N ;
    - ring_out + NET ring_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1051260 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1066380 ) N ;
    - ring_shift + NET ring_shift + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1062600 ) N ;
    - ring_update + NET ring_update + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1058820 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1178400 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1003680 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1007040 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1010400 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1013760 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1017120 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1020480 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1023840 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1027200 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1030560 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1033920 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1037280 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1040640 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1044000 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1047360 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1050720 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1054080 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1057440 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1000320 360 ) N ;
    - weight_data[0] + NET weight_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1067520 360 ) N ;
    - weight_data[10] + NET weight_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1101120 360 ) N ;
    - weight_data[11] + NET weight_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1104480 360 ) N ;
    - weight_data[12] + NET weight_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1107840 360 ) N ;
    - weight_data[13] + NET weight_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1111200 360 ) N ;
    - weight_data[14] + NET weight_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1114560 360 ) N ;
    - weight_data[15] + NET weight_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1117920 360 ) N ;
    - weight_data[16] + NET weight_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1121280 360 ) N ;
    - weight_data[17] + NET weight_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1124640 360 ) N ;
    - weight_data[18] + NET weight_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1128000 360 ) N ;
    - weight_data[19] + NET weight_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1131360 360 ) N ;
    - weight_data[1] + NET weight_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1070880 360 ) N ;
    - weight_data[20] + NET weight_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1134720 360 ) N ;
    - weight_data[21] + NET weight_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1138080 360 ) N ;
    - weight_data[22] + NET weight_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1141440 360 ) N ;
    - weight_data[23] + NET weight_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1144800 360 ) N ;
    - weight_data[24] + NET weight_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1148160 360 ) N ;
    - weight_data[25] + NET weight_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1151520 360 ) N ;
    - weight_data[26] + NET weight_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1154880 360 ) N ;
    - weight_data[27] + NET weight_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1158240 360 ) N ;
    - weight_data[28] + NET weight_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1161600 360 ) N ;
    - weight_data[29] + NET weight_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1164960 360 ) N ;
    - weight_data[2] + NET weight_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1074240 360 ) N ;
    - weight_data[30] + NET weight_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1168320 360 ) N ;
    - weight_data[31] + NET weight_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1171680 360 ) N ;
    - weight_data[3] + NET weight_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1077600 360 ) N ;
    - weight_data[4] + NET weight_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1080960 360 ) N ;
    - weight_data[5] + NET weight_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1084320 360 ) N ;
    - weight_data[6] + NET weight_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1087680 360 ) N ;
    - weight_data[7] + NET weight_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1091040 360 ) N ;
    - weight_data[8] + NET weight_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1094400 360 ) N ;
    - weight_data[9] + NET weight_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1097760 360 ) N ;
    - weight_ready + NET weight_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1064160 360 ) N ;
    - weight_valid + NET weight_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1060800 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 184260 137680 ) ( 960220 137680 )
      NEW TopMetal1 4920 + SHAPE STRIPE ( 2090240 3560 ) ( 2090240 1166380 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 189880 146850 ) ( 961100 146850 )
      NEW TopMetal1 4920 + SHAPE STRIPE ( 2041040 3150 ) ( 2041040 1166380 ) ;
END SPECIALNETS
END DESIGN
