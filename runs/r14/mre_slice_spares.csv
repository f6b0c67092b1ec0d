# Spare map of mre_slice final, written by scripts/spare_count.py from build/mre_slice/final/mre_slice.def
name,cell,kind,cluster,x_um,y_um,state
spare_00_aoi_0,AOI21x1_ASAP7_75t_R,aoi,0,106.704,8.370,free
spare_00_buffer_0,BUFx2_ASAP7_75t_R,buffer,0,105.786,8.370,free
spare_00_flop_0,DFFHQNx1_ASAP7_75t_R,flop,0,104.490,9.180,free
spare_00_flop_1,DFFHQNx1_ASAP7_75t_R,flop,0,106.110,9.180,free
spare_00_inverter_0,INVx1_ASAP7_75t_R,inverter,0,105.246,7.560,free
spare_00_inverter_1,INVx1_ASAP7_75t_R,inverter,0,106.434,8.370,free
spare_00_mux_0,AO22x1_ASAP7_75t_R,mux,0,107.298,8.100,free
spare_00_nand_0,NAND2x1_ASAP7_75t_R,nand,0,103.734,7.290,free
spare_00_nand_1,NAND2x1_ASAP7_75t_R,nand,0,103.734,7.560,free
spare_00_nand_2,NAND2x1_ASAP7_75t_R,nand,0,103.950,7.020,free
spare_00_nor_0,NOR2x1_ASAP7_75t_R,nor,0,105.570,7.020,free
spare_00_nor_1,NOR2x1_ASAP7_75t_R,nor,0,105.516,7.560,free
spare_00_oai_0,OAI21x1_ASAP7_75t_R,oai,0,106.758,8.100,free
spare_00_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,0,104.976,8.370,free
spare_00_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,0,107.298,9.180,free
spare_00_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,0,102.924,9.450,free
spare_00_xor_0,XOR2x2_ASAP7_75t_R,xor,0,104.490,9.450,free
spare_01_aoi_0,AOI21x1_ASAP7_75t_R,aoi,1,69.822,13.770,free
spare_01_buffer_0,BUFx2_ASAP7_75t_R,buffer,1,69.120,14.040,free
spare_01_flop_0,DFFHQNx1_ASAP7_75t_R,flop,1,68.526,16.200,free
spare_01_flop_1,DFFHQNx1_ASAP7_75t_R,flop,1,73.494,14.850,free
spare_01_inverter_0,INVx1_ASAP7_75t_R,inverter,1,67.608,14.040,free
spare_01_inverter_1,INVx1_ASAP7_75t_R,inverter,1,67.878,14.040,free
spare_01_mux_0,AO22x1_ASAP7_75t_R,mux,1,71.712,14.040,free
spare_01_nand_0,NAND2x1_ASAP7_75t_R,nand,1,68.742,13.230,free
spare_01_nand_1,NAND2x1_ASAP7_75t_R,nand,1,68.850,12.960,free
spare_01_nand_2,NAND2x1_ASAP7_75t_R,nand,1,69.876,12.960,free
spare_01_nor_0,NOR2x1_ASAP7_75t_R,nor,1,72.900,13.230,free
spare_01_nor_1,NOR2x1_ASAP7_75t_R,nor,1,67.932,13.770,free
spare_01_oai_0,OAI21x1_ASAP7_75t_R,oai,1,70.632,13.770,free
spare_01_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,1,66.960,14.040,free
spare_01_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,1,70.902,14.850,free
spare_01_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,1,66.906,15.120,free
spare_01_xor_0,XOR2x2_ASAP7_75t_R,xor,1,68.418,14.040,free
spare_02_aoi_0,AOI21x1_ASAP7_75t_R,aoi,2,99.522,14.580,free
spare_02_buffer_0,BUFx2_ASAP7_75t_R,buffer,2,101.142,14.310,free
spare_02_flop_0,DFFHQNx1_ASAP7_75t_R,flop,2,98.064,15.120,free
spare_02_flop_1,DFFHQNx1_ASAP7_75t_R,flop,2,101.142,14.850,free
spare_02_inverter_0,INVx1_ASAP7_75t_R,inverter,2,98.982,14.310,free
spare_02_inverter_1,INVx1_ASAP7_75t_R,inverter,2,100.224,14.310,free
spare_02_mux_0,AO22x1_ASAP7_75t_R,mux,2,101.628,14.580,free
spare_02_nand_0,NAND2x1_ASAP7_75t_R,nand,2,98.334,13.500,free
spare_02_nand_1,NAND2x1_ASAP7_75t_R,nand,2,98.766,13.500,free
spare_02_nand_2,NAND2x1_ASAP7_75t_R,nand,2,100.440,13.770,free
spare_02_nor_0,NOR2x1_ASAP7_75t_R,nor,2,103.356,13.770,free
spare_02_nor_1,NOR2x1_ASAP7_75t_R,nor,2,98.712,14.580,free
spare_02_oai_0,OAI21x1_ASAP7_75t_R,oai,2,100.548,14.580,free
spare_02_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,2,98.334,14.310,free
spare_02_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,2,102.114,15.390,free
spare_02_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,2,99.144,14.850,free
spare_02_xor_0,XOR2x2_ASAP7_75t_R,xor,2,97.956,14.850,free
spare_03_aoi_0,AOI21x1_ASAP7_75t_R,aoi,3,41.634,15.930,free
spare_03_buffer_0,BUFx2_ASAP7_75t_R,buffer,3,46.008,15.120,free
spare_03_flop_0,DFFHQNx1_ASAP7_75t_R,flop,3,42.012,16.740,free
spare_03_flop_1,DFFHQNx1_ASAP7_75t_R,flop,3,43.200,16.470,free
spare_03_inverter_0,INVx1_ASAP7_75t_R,inverter,3,41.472,15.120,free
spare_03_inverter_1,INVx1_ASAP7_75t_R,inverter,3,42.174,15.120,free
spare_03_mux_0,AO22x1_ASAP7_75t_R,mux,3,44.604,15.930,free
spare_03_nand_0,NAND2x1_ASAP7_75t_R,nand,3,41.418,14.580,free
spare_03_nand_1,NAND2x1_ASAP7_75t_R,nand,3,42.768,14.850,free
spare_03_nand_2,NAND2x1_ASAP7_75t_R,nand,3,43.200,14.850,free
spare_03_nor_0,NOR2x1_ASAP7_75t_R,nor,3,44.172,14.310,free
spare_03_nor_1,NOR2x1_ASAP7_75t_R,nor,3,41.256,15.390,free
spare_03_oai_0,OAI21x1_ASAP7_75t_R,oai,3,43.578,16.200,free
spare_03_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,3,40.986,15.930,free
spare_03_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,3,44.658,16.740,free
spare_03_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,3,39.312,17.010,free
spare_03_xor_0,XOR2x2_ASAP7_75t_R,xor,3,41.256,16.740,free
spare_04_aoi_0,AOI21x1_ASAP7_75t_R,aoi,4,9.558,21.330,free
spare_04_buffer_0,BUFx2_ASAP7_75t_R,buffer,4,9.072,21.060,free
spare_04_flop_0,DFFHQNx1_ASAP7_75t_R,flop,4,12.960,22.410,free
spare_04_flop_1,DFFHQNx1_ASAP7_75t_R,flop,4,14.148,22.410,free
spare_04_inverter_0,INVx1_ASAP7_75t_R,inverter,4,9.288,21.330,free
spare_04_inverter_1,INVx1_ASAP7_75t_R,inverter,4,9.018,21.330,free
spare_04_mux_0,AO22x1_ASAP7_75t_R,mux,4,10.584,21.600,free
spare_04_nand_0,NAND2x1_ASAP7_75t_R,nand,4,8.046,20.250,free
spare_04_nand_1,NAND2x1_ASAP7_75t_R,nand,4,7.182,20.520,free
spare_04_nand_2,NAND2x1_ASAP7_75t_R,nand,4,8.478,20.250,free
spare_04_nor_0,NOR2x1_ASAP7_75t_R,nor,4,8.532,20.520,free
spare_04_nor_1,NOR2x1_ASAP7_75t_R,nor,4,8.154,21.060,free
spare_04_oai_0,OAI21x1_ASAP7_75t_R,oai,4,10.044,21.600,free
spare_04_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,4,7.830,21.330,free
spare_04_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,4,10.530,21.870,free
spare_04_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,4,6.048,22.410,free
spare_04_xor_0,XOR2x2_ASAP7_75t_R,xor,4,7.668,21.870,free
spare_05_aoi_0,AOI21x1_ASAP7_75t_R,aoi,5,8.640,32.940,free
spare_05_buffer_0,BUFx2_ASAP7_75t_R,buffer,5,8.586,32.400,free
spare_05_flop_0,DFFHQNx1_ASAP7_75t_R,flop,5,9.180,32.940,free
spare_05_flop_1,DFFHQNx1_ASAP7_75t_R,flop,5,9.234,32.670,free
spare_05_inverter_0,INVx1_ASAP7_75t_R,inverter,5,8.964,32.400,free
spare_05_inverter_1,INVx1_ASAP7_75t_R,inverter,5,8.748,32.670,free
spare_05_mux_0,AO22x1_ASAP7_75t_R,mux,5,10.638,32.940,free
spare_05_nand_0,NAND2x1_ASAP7_75t_R,nand,5,8.154,31.590,free
spare_05_nand_1,NAND2x1_ASAP7_75t_R,nand,5,8.586,31.590,free
spare_05_nand_2,NAND2x1_ASAP7_75t_R,nand,5,9.180,31.590,free
spare_05_nor_0,NOR2x1_ASAP7_75t_R,nor,5,9.828,31.590,free
spare_05_nor_1,NOR2x1_ASAP7_75t_R,nor,5,8.046,32.670,free
spare_05_oai_0,OAI21x1_ASAP7_75t_R,oai,5,9.558,32.400,free
spare_05_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,5,7.668,32.400,free
spare_05_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,5,10.584,33.210,free
spare_05_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,5,6.102,33.750,free
spare_05_xor_0,XOR2x2_ASAP7_75t_R,xor,5,7.452,33.210,free
spare_06_aoi_0,AOI21x1_ASAP7_75t_R,aoi,6,103.140,34.830,free
spare_06_buffer_0,BUFx2_ASAP7_75t_R,buffer,6,102.654,34.020,free
spare_06_flop_0,DFFHQNx1_ASAP7_75t_R,flop,6,99.414,34.830,free
spare_06_flop_1,DFFHQNx1_ASAP7_75t_R,flop,6,102.816,35.370,free
spare_06_inverter_0,INVx1_ASAP7_75t_R,inverter,6,102.330,34.560,free
spare_06_inverter_1,INVx1_ASAP7_75t_R,inverter,6,102.654,34.560,free
spare_06_mux_0,AO22x1_ASAP7_75t_R,mux,6,104.274,35.370,free
spare_06_nand_0,NAND2x1_ASAP7_75t_R,nand,6,100.116,33.480,free
spare_06_nand_1,NAND2x1_ASAP7_75t_R,nand,6,101.358,33.210,free
spare_06_nand_2,NAND2x1_ASAP7_75t_R,nand,6,102.168,33.480,free
spare_06_nor_0,NOR2x1_ASAP7_75t_R,nor,6,102.384,34.290,free
spare_06_nor_1,NOR2x1_ASAP7_75t_R,nor,6,100.494,34.560,free
spare_06_oai_0,OAI21x1_ASAP7_75t_R,oai,6,102.978,35.100,free
spare_06_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,6,100.116,34.020,free
spare_06_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,6,105.138,35.100,free
spare_06_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,6,99.954,35.640,free
spare_06_xor_0,XOR2x2_ASAP7_75t_R,xor,6,100.602,34.830,free
spare_07_aoi_0,AOI21x1_ASAP7_75t_R,aoi,7,95.418,36.720,free
spare_07_buffer_0,BUFx2_ASAP7_75t_R,buffer,7,95.850,36.450,free
spare_07_flop_0,DFFHQNx1_ASAP7_75t_R,flop,7,94.176,35.100,free
spare_07_flop_1,DFFHQNx1_ASAP7_75t_R,flop,7,96.822,35.100,free
spare_07_inverter_0,INVx1_ASAP7_75t_R,inverter,7,94.554,36.720,free
spare_07_inverter_1,INVx1_ASAP7_75t_R,inverter,7,95.148,36.720,free
spare_07_mux_0,AO22x1_ASAP7_75t_R,mux,7,96.606,36.990,free
spare_07_nand_0,NAND2x1_ASAP7_75t_R,nand,7,95.256,35.910,free
spare_07_nand_1,NAND2x1_ASAP7_75t_R,nand,7,94.392,35.910,free
spare_07_nand_2,NAND2x1_ASAP7_75t_R,nand,7,94.824,35.910,free
spare_07_nor_0,NOR2x1_ASAP7_75t_R,nor,7,95.202,36.180,free
spare_07_nor_1,NOR2x1_ASAP7_75t_R,nor,7,94.122,36.720,free
spare_07_oai_0,OAI21x1_ASAP7_75t_R,oai,7,95.688,36.990,free
spare_07_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,7,93.798,36.450,free
spare_07_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,7,96.660,37.530,free
spare_07_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,7,92.124,38.070,free
spare_07_xor_0,XOR2x2_ASAP7_75t_R,xor,7,93.366,37.260,free
spare_08_aoi_0,AOI21x1_ASAP7_75t_R,aoi,8,48.654,38.070,free
spare_08_buffer_0,BUFx2_ASAP7_75t_R,buffer,8,48.438,37.530,free
spare_08_flop_0,DFFHQNx1_ASAP7_75t_R,flop,8,46.116,38.880,free
spare_08_flop_1,DFFHQNx1_ASAP7_75t_R,flop,8,49.842,38.880,free
spare_08_inverter_0,INVx1_ASAP7_75t_R,inverter,8,47.952,38.070,free
spare_08_inverter_1,INVx1_ASAP7_75t_R,inverter,8,48.708,37.800,free
spare_08_mux_0,AO22x1_ASAP7_75t_R,mux,8,48.438,38.340,free
spare_08_nand_0,NAND2x1_ASAP7_75t_R,nand,8,46.818,37.530,free
spare_08_nand_1,NAND2x1_ASAP7_75t_R,nand,8,46.386,37.530,free
spare_08_nand_2,NAND2x1_ASAP7_75t_R,nand,8,46.602,37.260,free
spare_08_nor_0,NOR2x1_ASAP7_75t_R,nor,8,48.600,37.260,free
spare_08_nor_1,NOR2x1_ASAP7_75t_R,nor,8,46.008,37.800,free
spare_08_oai_0,OAI21x1_ASAP7_75t_R,oai,8,48.114,38.070,free
spare_08_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,8,45.522,38.070,free
spare_08_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,8,49.194,38.880,free
spare_08_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,8,45.414,39.690,free
spare_08_xor_0,XOR2x2_ASAP7_75t_R,xor,8,46.602,38.610,free
spare_09_aoi_0,AOI21x1_ASAP7_75t_R,aoi,9,72.198,39.420,free
spare_09_buffer_0,BUFx2_ASAP7_75t_R,buffer,9,74.466,39.420,free
spare_09_flop_0,DFFHQNx1_ASAP7_75t_R,flop,9,68.580,39.150,free
spare_09_flop_1,DFFHQNx1_ASAP7_75t_R,flop,9,69.552,39.420,free
spare_09_inverter_0,INVx1_ASAP7_75t_R,inverter,9,71.604,39.690,free
spare_09_inverter_1,INVx1_ASAP7_75t_R,inverter,9,73.008,39.690,free
spare_09_mux_0,AO22x1_ASAP7_75t_R,mux,9,72.252,39.960,free
spare_09_nand_0,NAND2x1_ASAP7_75t_R,nand,9,71.928,38.340,free
spare_09_nand_1,NAND2x1_ASAP7_75t_R,nand,9,72.360,38.340,free
spare_09_nand_2,NAND2x1_ASAP7_75t_R,nand,9,73.440,38.070,free
spare_09_nor_0,NOR2x1_ASAP7_75t_R,nor,9,74.952,38.070,free
spare_09_nor_1,NOR2x1_ASAP7_75t_R,nor,9,70.470,39.690,free
spare_09_oai_0,OAI21x1_ASAP7_75t_R,oai,9,71.658,39.420,free
spare_09_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,9,70.902,39.690,free
spare_09_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,9,74.412,39.960,free
spare_09_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,9,69.336,40.770,free
spare_09_xor_0,XOR2x2_ASAP7_75t_R,xor,9,70.740,40.230,free
spare_10_aoi_0,AOI21x1_ASAP7_75t_R,aoi,10,81.000,39.690,free
spare_10_buffer_0,BUFx2_ASAP7_75t_R,buffer,10,83.592,39.690,free
spare_10_flop_0,DFFHQNx1_ASAP7_75t_R,flop,10,79.110,40.770,free
spare_10_flop_1,DFFHQNx1_ASAP7_75t_R,flop,10,82.404,40.770,free
spare_10_inverter_0,INVx1_ASAP7_75t_R,inverter,10,80.244,39.150,free
spare_10_inverter_1,INVx1_ASAP7_75t_R,inverter,10,81.540,39.690,free
spare_10_mux_0,AO22x1_ASAP7_75t_R,mux,10,83.970,39.960,free
spare_10_nand_0,NAND2x1_ASAP7_75t_R,nand,10,80.352,38.610,free
spare_10_nand_1,NAND2x1_ASAP7_75t_R,nand,10,80.784,38.880,free
spare_10_nand_2,NAND2x1_ASAP7_75t_R,nand,10,81.594,38.880,free
spare_10_nor_0,NOR2x1_ASAP7_75t_R,nor,10,83.862,37.530,free
spare_10_nor_1,NOR2x1_ASAP7_75t_R,nor,10,80.352,39.960,free
spare_10_oai_0,OAI21x1_ASAP7_75t_R,oai,10,83.754,39.420,free
spare_10_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,10,79.542,39.150,free
spare_10_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,10,83.970,40.500,free
spare_10_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,10,79.704,41.310,free
spare_10_xor_0,XOR2x2_ASAP7_75t_R,xor,10,78.408,40.770,free
spare_11_aoi_0,AOI21x1_ASAP7_75t_R,aoi,11,50.328,46.710,free
spare_11_buffer_0,BUFx2_ASAP7_75t_R,buffer,11,51.138,46.440,free
spare_11_flop_0,DFFHQNx1_ASAP7_75t_R,flop,11,49.896,47.250,free
spare_11_flop_1,DFFHQNx1_ASAP7_75t_R,flop,11,52.974,46.440,free
spare_11_inverter_0,INVx1_ASAP7_75t_R,inverter,11,51.030,46.170,free
spare_11_inverter_1,INVx1_ASAP7_75t_R,inverter,11,50.760,46.170,free
spare_11_mux_0,AO22x1_ASAP7_75t_R,mux,11,51.840,47.250,free
spare_11_nand_0,NAND2x1_ASAP7_75t_R,nand,11,49.680,45.900,free
spare_11_nand_1,NAND2x1_ASAP7_75t_R,nand,11,49.248,45.900,free
spare_11_nand_2,NAND2x1_ASAP7_75t_R,nand,11,49.626,46.170,free
spare_11_nor_0,NOR2x1_ASAP7_75t_R,nor,11,51.948,46.170,free
spare_11_nor_1,NOR2x1_ASAP7_75t_R,nor,11,49.302,47.250,free
spare_11_oai_0,OAI21x1_ASAP7_75t_R,oai,11,50.328,46.980,free
spare_11_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,11,48.492,46.980,free
spare_11_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,11,53.136,47.520,free
spare_11_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,11,48.708,48.060,free
spare_11_xor_0,XOR2x2_ASAP7_75t_R,xor,11,50.274,47.520,free
spare_12_aoi_0,AOI21x1_ASAP7_75t_R,aoi,12,46.980,65.610,free
spare_12_buffer_0,BUFx2_ASAP7_75t_R,buffer,12,48.222,64.800,free
spare_12_flop_0,DFFHQNx1_ASAP7_75t_R,flop,12,47.628,66.150,free
spare_12_flop_1,DFFHQNx1_ASAP7_75t_R,flop,12,46.548,66.420,free
spare_12_inverter_0,INVx1_ASAP7_75t_R,inverter,12,47.412,64.800,free
spare_12_inverter_1,INVx1_ASAP7_75t_R,inverter,12,47.682,64.800,free
spare_12_mux_0,AO22x1_ASAP7_75t_R,mux,12,48.654,65.610,free
spare_12_nand_0,NAND2x1_ASAP7_75t_R,nand,12,46.278,64.260,free
spare_12_nand_1,NAND2x1_ASAP7_75t_R,nand,12,46.710,64.260,free
spare_12_nand_2,NAND2x1_ASAP7_75t_R,nand,12,47.142,64.260,free
spare_12_nor_0,NOR2x1_ASAP7_75t_R,nor,12,47.952,64.260,free
spare_12_nor_1,NOR2x1_ASAP7_75t_R,nor,12,45.522,65.610,free
spare_12_oai_0,OAI21x1_ASAP7_75t_R,oai,12,47.574,65.610,free
spare_12_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,12,45.306,64.800,free
spare_12_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,12,49.086,66.150,free
spare_12_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,12,44.172,66.690,free
spare_12_xor_0,XOR2x2_ASAP7_75t_R,xor,12,44.388,66.420,free
spare_13_aoi_0,AOI21x1_ASAP7_75t_R,aoi,13,68.796,65.610,free
spare_13_buffer_0,BUFx2_ASAP7_75t_R,buffer,13,68.418,65.610,free
spare_13_flop_0,DFFHQNx1_ASAP7_75t_R,flop,13,68.364,66.150,free
spare_13_flop_1,DFFHQNx1_ASAP7_75t_R,flop,13,70.578,66.420,free
spare_13_inverter_0,INVx1_ASAP7_75t_R,inverter,13,67.932,65.610,free
spare_13_inverter_1,INVx1_ASAP7_75t_R,inverter,13,68.958,65.880,free
spare_13_mux_0,AO22x1_ASAP7_75t_R,mux,13,70.524,65.880,free
spare_13_nand_0,NAND2x1_ASAP7_75t_R,nand,13,67.230,64.800,free
spare_13_nand_1,NAND2x1_ASAP7_75t_R,nand,13,67.986,64.800,free
spare_13_nand_2,NAND2x1_ASAP7_75t_R,nand,13,68.850,64.800,free
spare_13_nor_0,NOR2x1_ASAP7_75t_R,nor,13,69.822,64.800,free
spare_13_nor_1,NOR2x1_ASAP7_75t_R,nor,13,66.798,65.610,free
spare_13_oai_0,OAI21x1_ASAP7_75t_R,oai,13,69.336,65.610,free
spare_13_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,13,66.690,66.150,free
spare_13_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,13,72.144,66.690,free
spare_13_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,13,66.042,66.960,free
spare_13_xor_0,XOR2x2_ASAP7_75t_R,xor,13,67.986,66.420,free
spare_14_aoi_0,AOI21x1_ASAP7_75t_R,aoi,14,84.456,71.280,free
spare_14_buffer_0,BUFx2_ASAP7_75t_R,buffer,14,84.834,71.010,free
spare_14_flop_0,DFFHQNx1_ASAP7_75t_R,flop,14,82.728,71.820,free
spare_14_flop_1,DFFHQNx1_ASAP7_75t_R,flop,14,83.700,72.090,free
spare_14_inverter_0,INVx1_ASAP7_75t_R,inverter,14,82.566,71.280,free
spare_14_inverter_1,INVx1_ASAP7_75t_R,inverter,14,86.292,70.740,free
spare_14_mux_0,AO22x1_ASAP7_75t_R,mux,14,86.238,71.550,free
spare_14_nand_0,NAND2x1_ASAP7_75t_R,nand,14,82.458,70.200,free
spare_14_nand_1,NAND2x1_ASAP7_75t_R,nand,14,82.890,70.200,free
spare_14_nand_2,NAND2x1_ASAP7_75t_R,nand,14,85.806,70.200,free
spare_14_nor_0,NOR2x1_ASAP7_75t_R,nor,14,86.508,70.200,free
spare_14_nor_1,NOR2x1_ASAP7_75t_R,nor,14,82.458,71.010,free
spare_14_oai_0,OAI21x1_ASAP7_75t_R,oai,14,84.294,71.010,free
spare_14_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,14,82.836,71.280,free
spare_14_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,14,85.482,72.360,free
spare_14_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,14,81.594,72.630,free
spare_14_xor_0,XOR2x2_ASAP7_75t_R,xor,14,82.620,71.550,free
spare_15_aoi_0,AOI21x1_ASAP7_75t_R,aoi,15,46.170,87.210,free
spare_15_buffer_0,BUFx2_ASAP7_75t_R,buffer,15,49.032,86.670,free
spare_15_flop_0,DFFHQNx1_ASAP7_75t_R,flop,15,46.656,87.750,free
spare_15_flop_1,DFFHQNx1_ASAP7_75t_R,flop,15,47.844,87.750,free
spare_15_inverter_0,INVx1_ASAP7_75t_R,inverter,15,46.332,86.940,free
spare_15_inverter_1,INVx1_ASAP7_75t_R,inverter,15,48.870,86.940,free
spare_15_mux_0,AO22x1_ASAP7_75t_R,mux,15,49.464,87.210,free
spare_15_nand_0,NAND2x1_ASAP7_75t_R,nand,15,46.602,86.400,free
spare_15_nand_1,NAND2x1_ASAP7_75t_R,nand,15,47.034,86.400,free
spare_15_nand_2,NAND2x1_ASAP7_75t_R,nand,15,47.466,86.400,free
spare_15_nor_0,NOR2x1_ASAP7_75t_R,nor,15,49.572,86.400,free
spare_15_nor_1,NOR2x1_ASAP7_75t_R,nor,15,45.900,86.940,free
spare_15_oai_0,OAI21x1_ASAP7_75t_R,oai,15,47.682,87.210,free
spare_15_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,15,45.792,87.480,free
spare_15_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,15,49.302,88.290,free
spare_15_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,15,45.252,88.290,free
spare_15_xor_0,XOR2x2_ASAP7_75t_R,xor,15,46.116,88.020,free
spare_16_aoi_0,AOI21x1_ASAP7_75t_R,aoi,16,68.310,89.100,free
spare_16_buffer_0,BUFx2_ASAP7_75t_R,buffer,16,69.066,88.290,free
spare_16_flop_0,DFFHQNx1_ASAP7_75t_R,flop,16,68.796,90.720,free
spare_16_flop_1,DFFHQNx1_ASAP7_75t_R,flop,16,68.688,90.180,free
spare_16_inverter_0,INVx1_ASAP7_75t_R,inverter,16,67.986,89.100,free
spare_16_inverter_1,INVx1_ASAP7_75t_R,inverter,16,67.986,88.830,free
spare_16_mux_0,AO22x1_ASAP7_75t_R,mux,16,69.228,89.100,free
spare_16_nand_0,NAND2x1_ASAP7_75t_R,nand,16,65.664,88.290,free
spare_16_nand_1,NAND2x1_ASAP7_75t_R,nand,16,66.096,88.290,free
spare_16_nand_2,NAND2x1_ASAP7_75t_R,nand,16,69.066,88.560,free
spare_16_nor_0,NOR2x1_ASAP7_75t_R,nor,16,68.634,88.560,free
spare_16_nor_1,NOR2x1_ASAP7_75t_R,nor,16,65.394,88.020,free
spare_16_oai_0,OAI21x1_ASAP7_75t_R,oai,16,68.310,89.370,free
spare_16_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,16,65.178,88.560,free
spare_16_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,16,70.200,89.910,free
spare_16_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,16,64.908,90.450,free
spare_16_xor_0,XOR2x2_ASAP7_75t_R,xor,16,66.744,90.180,free
spare_17_aoi_0,AOI21x1_ASAP7_75t_R,aoi,17,82.566,89.370,free
spare_17_buffer_0,BUFx2_ASAP7_75t_R,buffer,17,86.022,88.560,free
spare_17_flop_0,DFFHQNx1_ASAP7_75t_R,flop,17,82.944,89.910,free
spare_17_flop_1,DFFHQNx1_ASAP7_75t_R,flop,17,84.672,89.910,free
spare_17_inverter_0,INVx1_ASAP7_75t_R,inverter,17,84.726,88.830,free
spare_17_inverter_1,INVx1_ASAP7_75t_R,inverter,17,84.780,89.100,free
spare_17_mux_0,AO22x1_ASAP7_75t_R,mux,17,86.076,89.370,free
spare_17_nand_0,NAND2x1_ASAP7_75t_R,nand,17,82.080,88.020,free
spare_17_nand_1,NAND2x1_ASAP7_75t_R,nand,17,81.648,88.020,free
spare_17_nand_2,NAND2x1_ASAP7_75t_R,nand,17,84.834,88.290,free
spare_17_nor_0,NOR2x1_ASAP7_75t_R,nor,17,85.590,88.020,free
spare_17_nor_1,NOR2x1_ASAP7_75t_R,nor,17,82.026,88.560,free
spare_17_oai_0,OAI21x1_ASAP7_75t_R,oai,17,84.564,89.370,free
spare_17_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,17,81.918,89.370,free
spare_17_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,17,86.670,89.370,free
spare_17_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,17,81.648,90.450,free
spare_17_xor_0,XOR2x2_ASAP7_75t_R,xor,17,82.242,89.910,free
spare_18_aoi_0,AOI21x1_ASAP7_75t_R,aoi,18,83.862,111.240,free
spare_18_buffer_0,BUFx2_ASAP7_75t_R,buffer,18,83.970,111.510,free
spare_18_flop_0,DFFHQNx1_ASAP7_75t_R,flop,18,81.540,106.380,free
spare_18_flop_1,DFFHQNx1_ASAP7_75t_R,flop,18,83.430,105.570,free
spare_18_inverter_0,INVx1_ASAP7_75t_R,inverter,18,83.592,111.240,free
spare_18_inverter_1,INVx1_ASAP7_75t_R,inverter,18,82.728,111.240,free
spare_18_mux_0,AO22x1_ASAP7_75t_R,mux,18,85.968,110.700,free
spare_18_nand_0,NAND2x1_ASAP7_75t_R,nand,18,82.998,110.430,free
spare_18_nand_1,NAND2x1_ASAP7_75t_R,nand,18,83.430,110.430,free
spare_18_nand_2,NAND2x1_ASAP7_75t_R,nand,18,82.998,110.970,free
spare_18_nor_0,NOR2x1_ASAP7_75t_R,nor,18,83.538,110.160,free
spare_18_nor_1,NOR2x1_ASAP7_75t_R,nor,18,82.296,111.240,free
spare_18_oai_0,OAI21x1_ASAP7_75t_R,oai,18,84.402,111.240,free
spare_18_strong_buffer_0,BUFx6f_ASAP7_75t_R,strong_buffer,18,81.972,110.970,free
spare_18_tie_high_0,TIEHIx1_ASAP7_75t_R,tie_high,18,84.456,113.130,free
spare_18_tie_low_0,TIELOx1_ASAP7_75t_R,tie_low,18,81.594,112.860,free
spare_18_xor_0,XOR2x2_ASAP7_75t_R,xor,18,82.998,111.510,free
