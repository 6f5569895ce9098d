# Reduced from a placed layout by tests/cases/floorplan/reduce.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN illiniza ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2252880 ) ( 1337760 2252880 ) ( 1337760 1236060 ) ( 2229600 1236060 ) ( 2229600 0 ) ;
ROW ROW_1_1 CoreSite 3840 7560 FS DO 339 BY 1 STEP 480 0 ;
ROW ROW_2_1 CoreSite 3840 11340 N DO 339 BY 1 STEP 480 0 ;
ROW ROW_3_1 CoreSite 3840 15120 FS DO 339 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_hidden_memory.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 186720 3780 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane0.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1440960 241920 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane0.u_weights_layer1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1440960 525420 ) N + HALO 20000 20000 20000 20000 ;
    - u_lane1.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1440960 737100 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane1.u_weights_layer1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1440960 1020600 ) N + HALO 20000 20000 20000 20000 ;
    - u_lane2.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 186720 1254960 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane2.u_weights_layer1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 186720 1538460 ) N + HALO 20000 20000 20000 20000 ;
    - u_lane3.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 186720 1750140 ) FS + HALO 20000 20000 20000 20000 ;
    - u_lane3.u_weights_layer1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 186720 2033640 ) N + HALO 20000 20000 20000 20000 ;
    - u_state_unit.u_unit_memory.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 186720 128520 ) FS + HALO 20000 20000 20000 20000 ;
END COMPONENTS
PINS 132 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2460 -615595 ) ( 2460 615595 )
        + LAYER TopMetal1 ( -100860 -615595 ) ( -95940 615595 )
        + LAYER TopMetal1 ( -199260 -615595 ) ( -194340 615595 )
        + LAYER TopMetal1 ( -297660 -615595 ) ( -292740 615595 )
        + LAYER TopMetal1 ( -396060 -615595 ) ( -391140 615595 )
        + LAYER TopMetal1 ( -494460 -615595 ) ( -489540 615595 )
        + LAYER TopMetal1 ( -592860 -615595 ) ( -587940 615595 )
        + LAYER TopMetal1 ( -691260 -615595 ) ( -686340 615595 )
        + LAYER TopMetal1 ( -789660 -615595 ) ( -784740 615595 )
        + LAYER TopMetal1 ( -888060 -615595 ) ( -883140 1630165 )
        + LAYER TopMetal1 ( -986460 -615595 ) ( -981540 1630165 )
        + LAYER TopMetal1 ( -1084860 -615595 ) ( -1079940 1630165 )
        + LAYER TopMetal1 ( -1183260 -615595 ) ( -1178340 1630165 )
        + LAYER TopMetal1 ( -1281660 -615595 ) ( -1276740 1630165 )
        + LAYER TopMetal1 ( -1380060 -615595 ) ( -1375140 1630165 )
        + LAYER TopMetal1 ( -1478460 -615595 ) ( -1473540 1630165 )
        + LAYER TopMetal1 ( -1576860 -615595 ) ( -1571940 1630165 )
        + LAYER TopMetal1 ( -1675260 -615595 ) ( -1670340 1630165 )
        + LAYER TopMetal1 ( -1773660 -615595 ) ( -1768740 1630165 )
        + LAYER TopMetal1 ( -1872060 -615595 ) ( -1867140 1630165 )
        + LAYER TopMetal1 ( -1970460 -615595 ) ( -1965540 1630165 )
        + LAYER TopMetal1 ( -2068860 -615595 ) ( -2063940 1630165 )
        + LAYER TopMetal1 ( -2167260 -615595 ) ( -2162340 1630165 )
        + FIXED ( 2188640 619155 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2460 -615635 ) ( 2460 615635 )
        + LAYER TopMetal1 ( -100860 -615635 ) ( -95940 615635 )
        + LAYER TopMetal1 ( -199260 -615635 ) ( -194340 615635 )
        + LAYER TopMetal1 ( -297660 -615635 ) ( -292740 615635 )
        + LAYER TopMetal1 ( -396060 -615635 ) ( -391140 615635 )
        + LAYER TopMetal1 ( -494460 -615635 ) ( -489540 615635 )
        + LAYER TopMetal1 ( -592860 -615635 ) ( -587940 615635 )
        + LAYER TopMetal1 ( -691260 -615635 ) ( -686340 615635 )
        + LAYER TopMetal1 ( -789660 -615635 ) ( -784740 615635 )
        + LAYER TopMetal1 ( -888060 -615635 ) ( -883140 1630945 )
        + LAYER TopMetal1 ( -986460 -615635 ) ( -981540 1630945 )
        + LAYER TopMetal1 ( -1084860 -615635 ) ( -1079940 1630945 )
        + LAYER TopMetal1 ( -1183260 -615225 ) ( -1178340 1630535 )
        + LAYER TopMetal1 ( -1281660 -615225 ) ( -1276740 1630535 )
        + LAYER TopMetal1 ( -1380060 -615225 ) ( -1375140 1630535 )
        + LAYER TopMetal1 ( -1478460 -615225 ) ( -1473540 1630535 )
        + LAYER TopMetal1 ( -1576860 -615225 ) ( -1571940 1630535 )
        + LAYER TopMetal1 ( -1675260 -615225 ) ( -1670340 1630535 )
        + LAYER TopMetal1 ( -1773660 -615225 ) ( -1768740 1630535 )
        + LAYER TopMetal1 ( -1872060 -615225 ) ( -1867140 1630535 )
        + LAYER TopMetal1 ( -1970460 -615225 ) ( -1965540 1630535 )
        + LAYER TopMetal1 ( -2068860 -615635 ) ( -2063940 1630945 )
        + FIXED ( 2139440 618785 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1235040 360 ) N ;
    - feature_data[0] + NET feature_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1355520 1235700 ) N ;
    - feature_data[10] + NET feature_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1393920 1235700 ) N ;
    - feature_data[11] + NET feature_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1397760 1235700 ) N ;
    - feature_data[12] + NET feature_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1401600 1235700 ) N ;
    - feature_data[13] + NET feature_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1405440 1235700 ) N ;
    - feature_data[14] + NET feature_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1409280 1235700 ) N ;
    - feature_data[15] + NET feature_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1413120 1235700 ) N ;
    - feature_data[16] + NET feature_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1246140 ) N ;
    - feature_data[17] + NET feature_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1249920 ) N ;
    - feature_data[18] + NET feature_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1253700 ) N ;
    - feature_data[19] + NET feature_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1257480 ) N ;
    - feature_data[1] + NET feature_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1359360 1235700 ) N ;
    - feature_data[20] + NET feature_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1261260 ) N ;
    - feature_data[21] + NET feature_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1265040 ) N ;
    - feature_data[22] + NET feature_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1268820 ) N ;
    - feature_data[23] + NET feature_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1272600 ) N ;
    - feature_data[24] + NET feature_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1276380 ) N ;
    - feature_data[25] + NET feature_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1280160 ) N ;
    - feature_data[26] + NET feature_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1283940 ) N ;
    - feature_data[27] + NET feature_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1287720 ) N ;
    - feature_data[28] + NET feature_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1291500 ) N ;
    - feature_data[29] + NET feature_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1295280 ) N ;
    - feature_data[2] + NET feature_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1363200 1235700 ) N ;
    - feature_data[30] + NET feature_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1299060 ) N ;
    - feature_data[31] + NET feature_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1337400 1302840 ) N ;
    - feature_data[3] + NET feature_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1367040 1235700 ) N ;
    - feature_data[4] + NET feature_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1370880 1235700 ) N ;
    - feature_data[5] + NET feature_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1374720 1235700 ) N ;
    - feature_data[6] + NET feature_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1378560 1235700 ) N ;
    - feature_data[7] + NET feature_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1382400 1235700 ) N ;
    - feature_data[8] + NET feature_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1386240 1235700 ) N ;
    - feature_data[9] + NET feature_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1390080 1235700 ) N ;
    - feature_ready + NET feature_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1351680 1235700 ) N ;
    - feature_valid + NET feature_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1347840 1235700 ) N ;
    - frame_done + NET frame_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1246560 360 ) N ;
    - frame_start + NET frame_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1242720 360 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1258080 360 ) N ;
    - result_data[10] + NET result_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1296480 360 ) N ;
    - result_data[11] + NET result_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1300320 360 ) N ;
    - result_data[12] + NET result_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1304160 360 ) N ;
    - result_data[13] + NET result_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1308000 360 ) N ;
    - result_data[14] + NET result_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1311840 360 ) N ;
    - result_data[15] + NET result_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1315680 360 ) N ;
    - result_data[16] + NET result_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1319520 360 ) N ;
    - result_data[17] + NET result_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1323360 360 ) N ;
    - result_data[18] + NET result_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1327200 360 ) N ;
    - result_data[19] + NET result_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1331040 360 ) N ;
    - result_data[1] + NET result_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1261920 360 ) N ;
    - result_data[20] + NET result_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1334880 360 ) N ;
    - result_data[21] + NET result_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1338720 360 ) N ;
    - result_data[22] + NET result_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1342560 360 ) N ;
    - result_data[23] + NET result_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1346400 360 ) N ;
    - result_data[24] + NET result_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1350240 360 ) N ;
    - result_data[25] + NET result_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1354080 360 ) N ;
    - result_data[26] + NET result_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1357920 360 ) N ;
    - result_data[27] + NET result_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1361760 360 ) N ;
    - result_data[28] + NET result_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1365600 360 ) N ;
    - result_data[29] + NET result_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1369440 360 ) N ;
    - result_data[2] + NET result_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1265760 360 ) N ;
    - result_data[30] + NET result_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1373280 360 ) N ;
    - result_data[31] + NET result_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1377120 360 ) N ;
    - result_data[3] + NET result_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1269600 360 ) N ;
    - result_data[4] + NET result_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1273440 360 ) N ;
    - result_data[5] + NET result_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1277280 360 ) N ;
    - result_data[6] + NET result_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1281120 360 ) N ;
    - result_data[7] + NET result_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1284960 360 ) N ;
    - result_data[8] + NET result_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1288800 360 ) N ;
    - result_data[9] + NET result_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1292640 360 ) N ;
    - result_ready + NET result_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1250400 360 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1254240 360 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1194900 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1179780 ) N ;
    - ring_out + NET ring_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1176000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1191120 ) N ;
    - ring_shift + NET ring_shift + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1187340 ) N ;
    - ring_update + NET ring_update + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1183560 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1238880 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1039200 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1043040 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1046880 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1050720 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1054560 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1058400 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1062240 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1066080 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1069920 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1073760 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1077600 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1081440 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1085280 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1089120 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1092960 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1096800 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1100640 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1035360 360 ) N ;
    - weight_data[0] + NET weight_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1112160 360 ) N ;
    - weight_data[10] + NET weight_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1150560 360 ) N ;
    - weight_data[11] + NET weight_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1154400 360 ) N ;
    - weight_data[12] + NET weight_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1158240 360 ) N ;
    - weight_data[13] + NET weight_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1162080 360 ) N ;
    - weight_data[14] + NET weight_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1165920 360 ) N ;
    - weight_data[15] + NET weight_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1169760 360 ) N ;
    - weight_data[16] + NET weight_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1173600 360 ) N ;
    - weight_data[17] + NET weight_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1177440 360 ) N ;
    - weight_data[18] + NET weight_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1181280 360 ) N ;
    - weight_data[19] + NET weight_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1185120 360 ) N ;
    - weight_data[1] + NET weight_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1116000 360 ) N ;
    - weight_data[20] + NET weight_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1188960 360 ) N ;
    - weight_data[21] + NET weight_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1192800 360 ) N ;
    - weight_data[22] + NET weight_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1196640 360 ) N ;
    - weight_data[23] + NET weight_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1200480 360 ) N ;
    - weight_data[24] + NET weight_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1204320 360 ) N ;
    - weight_data[25] + NET weight_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1208160 360 ) N ;
    - weight_data[26] + NET weight_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1212000 360 ) N ;
    - weight_data[27] + NET weight_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1215840 360 ) N ;
    - weight_data[28] + NET weight_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1219680 360 ) N ;
    - weight_data[29] + NET weight_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1223520 360 ) N ;
    - weight_data[2] + NET weight_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1119840 360 ) N ;
    - weight_data[30] + NET weight_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1227360 360 ) N ;
    - weight_data[31] + NET weight_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1231200 360 ) N ;
    - weight_data[3] + NET weight_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1123680 360 ) N ;
    - weight_data[4] + NET weight_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1127520 360 ) N ;
    - weight_data[5] + NET weight_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1131360 360 ) N ;
    - weight_data[6] + NET weight_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1135200 360 ) N ;
    - weight_data[7] + NET weight_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1139040 360 ) N ;
    - weight_data[8] + NET weight_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1142880 360 ) N ;
    - weight_data[9] + NET weight_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1146720 360 ) N ;
    - weight_ready + NET weight_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1108320 360 ) N ;
    - weight_valid + NET weight_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1104480 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 190980 137680 ) ( 966940 137680 )
      NEW TopMetal1 4920 + SHAPE STRIPE ( 2188640 3560 ) ( 2188640 1234750 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 196600 146850 ) ( 961320 146850 )
      NEW TopMetal1 4920 + SHAPE STRIPE ( 2139440 3150 ) ( 2139440 1234420 ) ;
END SPECIALNETS
END DESIGN
