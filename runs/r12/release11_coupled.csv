mode,check,class,quiet_ps,coupled_ps,change_ps,worst_coupled_end,nets_losing_most_ps
func,hold_ff,block_internal,10.3,9.5,-0.8,u_slice3/u_hol.xbi_beat_q[50]$_DFF_P_/SI,u_slice2/_00339_:0.1 u_slice3/_00339_:0.0
func,hold_ff,bus_arb_credit,32.1,18.8,-13.3,u_arbiter.credit_q[6]$_DFF_P_/D,net3730:23.5 net3729:20.5 net3282:19.2 net3281:17.9 net3952:17.2
func,hold_ff,bus_arb_gnt,69.0,52.0,-17.0,u_slice2/u_hol.grant_q[1]$_DFFE_PP_/D,net4500:19.5 net4512:15.9 net4812:15.1 _04547_:14.8 net4813:14.1
func,hold_ff,bus_arb_req,37.0,23.7,-13.2,u_arbiter.request_q[51]$_DFF_P_/D,_02768_:16.1 _02613_:15.7 _02614_:15.7 _02615_:15.1 _02612_:14.8
func,hold_ff,bus_csr,57.4,43.8,-13.6,u_slice7/u_group_table.bus_wdata_q[6]$_DFF_P_/D,_03710_:9.8 _03694_:9.7 _03702_:9.6 _03714_:9.2 _03704_:9.2
func,hold_ff,bus_csr_rdata,61.7,46.8,-15.0,u_csr_core.read_data_q[18]$_DFFE_PP_/D,_03541_:17.3 _03543_:17.2 _02774_:16.7 _03383_:16.6 _02776_:15.7
func,hold_ff,bus_rst_n,83.4,58.5,-24.9,u_slice7/reset_q$_DFF_P_/D,net4182:17.6 net7749:15.8 net4180:13.3 net7747:12.2 net7748:10.9
func,hold_ff,bus_slot_start,48.7,36.5,-12.2,u_slice1/slot_q$_SDFF_PP0_/D,net2432:14.3 net5498:12.6 _03684_:12.1 net5042:11.4 net2433:11.0
func,hold_ff,bus_xbi_beat,17.0,10.6,-6.5,u_crossbar.in_q[760]$_DFF_P_/D,_02749_:6.6 _02906_:6.3 _02759_:6.2 _02756_:6.0 _02751_:5.2
func,hold_ff,bus_xbo_beat,42.6,32.0,-10.6,u_slice1/u_egress.station_q[4]$_DFF_P_/D,_04437_:10.8 _04438_:7.7 _04424_:7.3 _04421_:5.9 u_slice1/net218:3.3
func,hold_ff,port_apb_in,24.7,20.4,-4.3,u_csr_apb.command_wdata_q[3]$_DFFE_PP_/D,net1156:8.0 net1138:5.5 net1163:5.4 net1144:5.3 net1143:4.3
func,hold_ff,port_apb_out,52.8,49.0,-3.8,pslverr,prdata[16]:12.8 prdata[6]:10.1 net2241:9.5 prdata[31]:8.0 prdata[29]:7.8
func,hold_ff,port_egress,30.5,20.5,-9.9,egr4_beat[60],net1796:9.2 net1281:7.9 net1797:7.7 net1781:7.3 net1278:7.1
func,hold_ff,port_egress_credit,26.8,7.0,-19.8,u_slice7/u_egress.egr_credit_q$_DFF_P_/D,u_slice2/net33:12.8 u_slice1/net33:12.8 u_slice3/net33:12.7 u_slice5/net33:12.7 u_slice0/net33:12.7
func,hold_ff,port_ingress,22.0,4.8,-17.2,u_slice7/u_ingress.station_gid_q[5]$_DFF_P_/D,u_slice3/net169:14.5 u_slice7/net169:14.5 u_slice2/net169:14.5 u_slice1/net169:14.4 u_slice1/net75:14.0
func,hold_ff,port_ingress_credit,67.4,43.6,-23.8,ing4_credit,net2233:14.7 net2228:14.7 net2231:14.6 net2227:14.6 net2230:14.6
func,hold_ff,port_reset_out,42.8,17.8,-25.0,core_rst_n,core_rst_n:12.7 net3279:12.0 net1193:0.3
func,hold_ff,port_scan_in,26.1,14.9,-11.2,u_slice3/u_egress.egr_valid_q$_DFF_P_/SI,net5887:24.4 net1172:13.1 u_slice6/net176:11.1 net1182:10.9 u_slice2/net176:10.8
func,hold_ff,port_scan_out,17.5,10.1,-7.3,scan_out[16],net2279:15.3 net5477:13.0 net2280:12.9 net2281:12.2 scan_out[17]:12.1
func,hold_ff,port_unicast_in,38.9,33.0,-5.9,u_unicast.north_q[7]$_DFFE_PP_/D,net1188:2.9 net1186:2.9 net1187:2.8 net1185:2.6 _09881_:1.9
func,hold_ff,port_unicast_out,11.6,4.9,-6.7,uc_sof,net2284:0.2 uc_sof:0.1
func,hold_ff,spine_internal,16.7,16.0,-0.7,u_crossbar.out_q[295]$_DFF_P_/SI,net3252:13.9 net3253:12.8 net5543:10.6 net8167:1.9 net8168:1.6
func,hold_ss,block_internal,32.9,30.4,-2.5,u_slice7/u_egress.buffer_q[767]$_DFF_P_/SI,u_slice0/_00115_:0.1 u_slice1/_00115_:0.1 u_slice7/_00115_:0.0 u_slice2/_00115_:0.0 u_slice3/_00115_:0.0
func,hold_ss,bus_arb_credit,76.7,50.0,-26.7,u_arbiter.credit_q[6]$_DFF_P_/D,net3729:47.3 net3730:46.4 net3952:43.0 net3281:39.3 net3282:37.3
func,hold_ss,bus_arb_gnt,180.6,143.5,-37.1,u_slice2/u_hol.grant_q[3]$_DFFE_PP_/D,net4500:41.7 _03854_:40.8 _04549_:34.6 _04547_:34.0 net4512:33.4
func,hold_ss,bus_arb_req,88.2,61.5,-26.7,u_arbiter.request_q[51]$_DFF_P_/D,_02768_:31.8 _02613_:31.8 _02614_:31.1 _02615_:29.9 _02764_:27.7
func,hold_ss,bus_csr,149.9,120.8,-29.1,u_slice7/u_group_table.bus_wdata_q[6]$_DFF_P_/D,_03694_:20.4 _03710_:20.4 _03704_:19.7 _03702_:19.7 _03711_:18.8
func,hold_ss,bus_csr_rdata,137.8,106.0,-31.8,u_csr_core.read_data_q[18]$_DFFE_PP_/D,_03541_:40.1 _03543_:39.4 _02774_:34.7 _03383_:34.3 _02776_:31.1
func,hold_ss,bus_rst_n,195.4,143.4,-52.0,u_slice7/reset_q$_DFF_P_/D,net4182:35.8 net7749:32.3 net4180:26.6 net7747:23.9 net7748:23.9
func,hold_ss,bus_slot_start,133.1,107.3,-25.8,u_slice6/slot_q$_SDFF_PP0_/D,net2432:32.8 net5498:28.7 net2433:24.9 net5042:23.8 net2435:21.1
func,hold_ss,bus_xbi_beat,55.5,43.1,-12.4,u_crossbar.in_q[881]$_DFF_P_/D,_02883_:15.8 _02893_:14.1 _02888_:13.1 _02892_:12.4 _02901_:12.2
func,hold_ss,bus_xbo_beat,131.6,107.4,-24.2,u_slice1/u_egress.station_q[4]$_DFF_P_/D,_04437_:21.7 _04433_:16.8 _04424_:15.1 _04426_:8.9 _04422_:7.1
func,hold_ss,port_apb_in,59.2,50.1,-9.1,u_csr_apb.command_wdata_q[3]$_DFFE_PP_/D,net1156:16.9 net1138:11.9 net1163:11.7 net1161:9.5 net1143:9.4
func,hold_ss,port_apb_out,125.5,114.3,-11.2,prdata[31],prdata[28]:20.4 prdata[6]:18.7 prdata[26]:18.3 prdata[25]:18.2 prdata[31]:16.5
func,hold_ss,port_egress,90.2,71.5,-18.8,egr4_beat[60],net1277:16.0 net1772:15.2 net1256:14.8 net1781:13.4 net1278:13.1
func,hold_ss,port_egress_credit,88.7,40.6,-48.1,u_slice1/u_egress.egr_credit_q$_DFF_P_/D,u_slice1/net33:30.0 u_slice3/net33:29.9 u_slice4/net33:29.9 u_slice2/net33:29.8 u_slice5/net33:29.8
func,hold_ss,port_ingress,75.7,42.3,-33.4,u_slice2/u_ingress.station_gid_q[5]$_DFF_P_/D,u_slice7/net169:34.3 u_slice2/net169:34.3 u_slice5/net169:34.3 u_slice3/net169:34.3 u_slice1/net169:34.2
func,hold_ss,port_ingress_credit,153.6,102.5,-51.1,ing0_credit,net2227:32.5 net2233:32.5 net2229:32.5 net2226:32.4 net2230:32.4
func,hold_ss,port_reset_out,106.4,56.0,-50.4,core_rst_n,core_rst_n:25.3 net3279:24.2 net1193:0.6
func,hold_ss,port_scan_in,80.4,53.4,-27.0,u_slice3/u_egress.egr_valid_q$_DFF_P_/SI,net5887:63.7 net1172:31.7 net1182:26.3 u_slice2/net176:26.3 u_slice3/net176:26.1
func,hold_ss,port_scan_out,55.0,36.9,-18.1,scan_out[16],net2279:34.3 net8376:29.1 net2280:27.7 net2281:27.3 net5477:27.1
func,hold_ss,port_unicast_in,87.1,73.1,-14.1,u_unicast.north_q[7]$_DFFE_PP_/D,net1186:7.1 net1188:7.0 net1187:6.8 net1185:6.1 _09881_:4.4
func,hold_ss,port_unicast_out,57.8,42.2,-15.6,uc_sof,net2284:0.6 uc_sof:0.2
func,hold_ss,spine_internal,54.9,37.9,-17.0,u_crossbar.out_q[515]$_DFF_P_/SI,net5897:43.3 net3247:26.6 net3038:25.6 net2998:25.1 net2992:13.9
func,setup_ss,block_internal,183.6,62.0,-121.6,u_slice4/u_ingress.entry_check_q[5]$_DFFE_PP_/D,u_slice6/net1107:72.7 u_slice2/net1107:72.6 u_slice3/net1107:72.6 u_slice7/net1107:72.6 u_slice5/net1107:72.5
func,setup_ss,bus_arb_credit,648.4,476.7,-171.7,u_arbiter.credit_q[0]$_DFF_P_/D,net3952:83.7 net3729:82.1 _02609_:69.4 _03221_:63.3 net3281:63.0
func,setup_ss,bus_arb_gnt,388.7,147.7,-241.0,u_slice4/u_hol.grant_q[3]$_DFFE_PP_/D,_03689_:87.2 _04265_:78.2 net6753:73.0 net6759:68.5 _03688_:65.6
func,setup_ss,bus_arb_req,605.9,422.7,-183.2,u_arbiter.request_q[7]$_DFF_P_/D,net3733:92.2 net3741:86.0 net3746:83.8 net3737:83.7 net3732:78.8
func,setup_ss,bus_csr,347.2,159.5,-187.7,u_slice4/u_group_table.bus_wdata_q[2]$_DFF_P_/D,net5929:72.7 net4353:59.4 net4367:49.6 net4362:46.9 net4306:46.7
func,setup_ss,bus_csr_rdata,358.4,158.9,-199.5,u_csr_core.read_data_q[9]$_DFFE_PP_/D,net3303:67.3 net3312:58.6 net3316:58.4 net3314:56.5 net3310:52.5
func,setup_ss,bus_rst_n,508.9,287.2,-221.7,u_slice4/reset_q$_DFF_P_/D,net4180:36.1 net7748:32.2 net4182:30.1 net7746:30.0 net7747:28.9
func,setup_ss,bus_slot_start,661.0,522.4,-138.6,u_slice0/slot_q$_SDFF_PP0_/D,net2432:40.4 net5498:36.6 net2433:32.0 net2435:30.0 _04123_:29.3
func,setup_ss,bus_xbi_beat,556.2,339.9,-216.3,u_crossbar.in_q[897]$_DFF_P_/D,_03093_:82.3 net5903:81.0 net5952:80.0 net5953:73.6 net5906:72.1
func,setup_ss,bus_xbo_beat,444.3,211.7,-232.6,u_slice3/u_egress.station_q[117]$_DFF_P_/D,_04253_:125.1 net5971:65.1 net4966:64.4 net5974:61.8 _04383_:60.8
func,setup_ss,port_apb_in,5530.0,5445.0,-85.0,u_csr_apb.command_addr_q[12]$_DFFE_PP_/D,_09823_:40.0 _09857_:39.0 _09836_:39.0 _09835_:39.0 _09856_:39.0
func,setup_ss,port_apb_out,5641.0,5444.0,-197.0,prdata[14],net2235:64.6 net2245:64.6 net2261:62.3 net2239:60.5 net2240:59.1
func,setup_ss,port_egress,177.2,44.3,-132.9,egr2_beat[124],net1866:19.2 net1737:18.9 net1221:18.3 net1995:18.3 net1877:17.5
func,setup_ss,port_egress_credit,196.3,134.2,-62.1,u_slice6/u_egress.egr_credit_q$_DFF_P_/D,u_slice3/net33:41.0 u_slice4/net33:41.0 u_slice7/net33:41.0 u_slice2/net33:41.0 u_slice6/net33:40.0
func,setup_ss,port_ingress,210.1,162.0,-48.1,u_slice6/u_ingress.station_beat_q[94]$_DFF_P_/D,u_slice4/net155:49.0 u_slice5/net155:49.0 u_slice6/net155:48.0 u_slice3/net93:48.0 u_slice3/net155:48.0
func,setup_ss,port_ingress_credit,267.2,171.9,-95.3,ing5_credit,net2233:53.6 net2228:53.3 net2229:53.3 net2232:53.1 net2230:53.0
func,setup_ss,port_reset_in,383.9,335.6,-48.3,u_reset.distribution_q$_DFF_P_/D,net5854:42.8 net1154:40.0 net1165:14.4 _10193_:3.4 presetn:3.0
func,setup_ss,port_reset_out,292.7,217.3,-75.4,core_rst_n,core_rst_n:39.6 net3279:22.8 net1193:0.4 _02455_:0.1
func,setup_ss,port_scan_in,51.4,-48.2,-99.5,u_slice4/u_egress.egr_valid_q$_DFF_P_/SI,net5887:65.0 net5949:40.0 net8358:36.0 net5488:33.0 net2409:30.0
func,setup_ss,port_scan_out,81.5,-17.1,-98.6,scan_out[9],net8376:62.5 net8377:48.7 net7725:47.5 net2279:42.1 net6535:41.9
func,setup_ss,port_unicast_in,136.2,113.4,-22.8,u_unicast.north_q[2]$_DFFE_PP_/D,net8100:15.0 net8130:14.0 net8110:14.0 net8115:14.0 net8120:13.0
func,setup_ss,port_unicast_out,274.6,239.6,-35.0,uc_sof,_02440_:0.0 uc_sof:0.0
func,setup_ss,spine_internal,279.1,141.5,-137.6,u_crossbar.out_q[620]$_DFF_P_/D,_04125_:117.0 _07201_:66.3 net5433:54.1 _07725_:52.4 net5238:52.0
shift,hold_ff,block_internal,10.3,9.5,-0.8,u_slice3/u_hol.xbi_beat_q[50]$_DFF_P_/SI,u_slice2/_00339_:0.1 u_slice3/_00339_:0.0
shift,hold_ff,bus_arb_credit,32.1,18.8,-13.3,u_arbiter.credit_q[6]$_DFF_P_/D,net3730:23.5 net3729:20.5 net3282:19.2 net3281:17.9 net3952:17.2
shift,hold_ff,bus_arb_gnt,69.0,52.0,-17.0,u_slice2/u_hol.grant_q[1]$_DFFE_PP_/D,net4500:19.5 net4512:15.9 net4812:15.1 _04547_:14.8 net4813:14.1
shift,hold_ff,bus_arb_req,37.0,23.7,-13.2,u_arbiter.request_q[51]$_DFF_P_/D,_02768_:16.1 _02613_:15.7 _02614_:15.7 _02615_:15.1 _02612_:14.8
shift,hold_ff,bus_csr,57.4,43.8,-13.6,u_slice7/u_group_table.bus_wdata_q[6]$_DFF_P_/D,_03710_:9.8 _03694_:9.7 _03702_:9.6 _03714_:9.2 _03704_:9.2
shift,hold_ff,bus_csr_rdata,61.7,46.8,-15.0,u_csr_core.read_data_q[18]$_DFFE_PP_/D,_03541_:17.3 _03543_:17.2 _02774_:16.7 _03383_:16.6 _02776_:15.7
shift,hold_ff,bus_rst_n,83.4,58.5,-24.9,u_slice7/reset_q$_DFF_P_/D,net4182:17.6 net7749:15.8 net4180:13.3 net7747:12.2 net7748:10.9
shift,hold_ff,bus_slot_start,48.7,36.5,-12.2,u_slice1/slot_q$_SDFF_PP0_/D,net2432:14.3 net5498:12.6 _03684_:12.1 net5042:11.4 net2433:11.0
shift,hold_ff,bus_xbi_beat,17.0,10.6,-6.5,u_crossbar.in_q[760]$_DFF_P_/D,_02749_:6.6 _02906_:6.3 _02759_:6.2 _02756_:6.0 _02751_:5.2
shift,hold_ff,bus_xbo_beat,42.6,32.0,-10.6,u_slice1/u_egress.station_q[4]$_DFF_P_/D,_04437_:10.8 _04438_:7.7 _04424_:7.3 _04421_:5.9 u_slice1/net218:3.3
shift,hold_ff,port_apb_in,24.7,20.4,-4.3,u_csr_apb.command_wdata_q[3]$_DFFE_PP_/D,net1156:8.0 net1138:5.5 net1163:5.4 net1144:5.3 net1143:4.3
shift,hold_ff,port_apb_out,52.8,49.0,-3.8,pslverr,prdata[16]:12.8 prdata[6]:10.1 net2241:9.5 prdata[31]:8.0 prdata[29]:7.8
shift,hold_ff,port_egress,30.5,20.5,-9.9,egr4_beat[60],net1796:9.2 net1281:7.9 net1797:7.7 net1781:7.3 net1278:7.1
shift,hold_ff,port_egress_credit,26.8,7.0,-19.8,u_slice7/u_egress.egr_credit_q$_DFF_P_/D,u_slice2/net33:12.8 u_slice1/net33:12.8 u_slice3/net33:12.7 u_slice5/net33:12.7 u_slice0/net33:12.7
shift,hold_ff,port_ingress,22.0,4.8,-17.2,u_slice7/u_ingress.station_gid_q[5]$_DFF_P_/D,u_slice3/net169:14.5 u_slice7/net169:14.5 u_slice2/net169:14.5 u_slice1/net169:14.4 u_slice1/net75:14.0
shift,hold_ff,port_ingress_credit,67.4,43.6,-23.8,ing4_credit,net2233:14.7 net2228:14.7 net2231:14.6 net2227:14.6 net2230:14.6
shift,hold_ff,port_reset_out,42.8,17.8,-25.0,core_rst_n,core_rst_n:12.7 net3279:12.0 net1193:0.3
shift,hold_ff,port_scan_in,26.1,14.9,-11.2,u_slice3/u_egress.egr_valid_q$_DFF_P_/SI,net5887:24.4 net1172:13.1 net1182:10.9 u_slice3/net176:10.6 u_slice7/net176:10.5
shift,hold_ff,port_scan_out,17.5,10.1,-7.3,scan_out[16],net2279:15.3 net5477:13.0 net2280:12.9 net2281:12.2 scan_out[17]:12.1
shift,hold_ff,port_unicast_in,38.9,33.0,-5.9,u_unicast.north_q[7]$_DFFE_PP_/D,net1188:2.9 net1186:2.9 net1187:2.8 net1185:2.6 _09881_:1.9
shift,hold_ff,port_unicast_out,11.6,4.9,-6.7,uc_sof,net2284:0.2 uc_sof:0.1
shift,hold_ff,spine_internal,16.7,16.0,-0.7,u_crossbar.out_q[295]$_DFF_P_/SI,net3252:13.9 net3253:12.8 net5543:10.6 net8167:1.9 net8168:1.6
shift,hold_ss,block_internal,32.9,30.4,-2.5,u_slice7/u_egress.buffer_q[767]$_DFF_P_/SI,u_slice0/_00115_:0.1 u_slice1/_00115_:0.1 u_slice7/_00115_:0.0 u_slice2/_00115_:0.0 u_slice3/_00115_:0.0
shift,hold_ss,bus_arb_credit,76.7,50.0,-26.7,u_arbiter.credit_q[6]$_DFF_P_/D,net3729:47.3 net3730:46.4 net3952:43.0 net3281:39.3 net3282:37.3
shift,hold_ss,bus_arb_gnt,180.6,143.5,-37.1,u_slice2/u_hol.grant_q[3]$_DFFE_PP_/D,net4500:41.7 _03854_:40.8 _04549_:34.6 _04547_:34.0 net4512:33.4
shift,hold_ss,bus_arb_req,88.2,61.5,-26.7,u_arbiter.request_q[51]$_DFF_P_/D,_02768_:31.8 _02613_:31.8 _02614_:31.1 _02615_:29.9 _02764_:27.7
shift,hold_ss,bus_csr,149.9,120.8,-29.1,u_slice7/u_group_table.bus_wdata_q[6]$_DFF_P_/D,_03694_:20.4 _03710_:20.4 _03704_:19.7 _03702_:19.7 _03711_:18.8
shift,hold_ss,bus_csr_rdata,137.8,106.0,-31.8,u_csr_core.read_data_q[18]$_DFFE_PP_/D,_03541_:40.1 _03543_:39.4 _02774_:34.7 _03383_:34.3 _02776_:31.1
shift,hold_ss,bus_rst_n,195.4,143.4,-52.0,u_slice7/reset_q$_DFF_P_/D,net4182:35.8 net7749:32.3 net4180:26.6 net7747:23.9 net7748:23.9
shift,hold_ss,bus_slot_start,133.1,107.3,-25.8,u_slice6/slot_q$_SDFF_PP0_/D,net2432:32.8 net5498:28.7 net2433:24.9 net5042:23.8 net2435:21.1
shift,hold_ss,bus_xbi_beat,55.5,43.1,-12.4,u_crossbar.in_q[881]$_DFF_P_/D,_02883_:15.8 _02893_:14.1 _02888_:13.1 _02892_:12.4 _02901_:12.2
shift,hold_ss,bus_xbo_beat,131.6,107.4,-24.2,u_slice1/u_egress.station_q[4]$_DFF_P_/D,_04437_:21.7 _04433_:16.8 _04424_:15.1 _04426_:8.9 _04422_:7.1
shift,hold_ss,port_apb_in,59.2,50.1,-9.1,u_csr_apb.command_wdata_q[3]$_DFFE_PP_/D,net1156:16.9 net1138:11.9 net1163:11.7 net1161:9.5 net1143:9.4
shift,hold_ss,port_apb_out,125.5,114.3,-11.2,prdata[31],prdata[28]:20.4 prdata[6]:18.7 prdata[26]:18.3 prdata[25]:18.2 prdata[31]:16.5
shift,hold_ss,port_egress,90.2,71.5,-18.8,egr4_beat[60],net1277:16.0 net1772:15.2 net1256:14.8 net1781:13.4 net1278:13.1
shift,hold_ss,port_egress_credit,88.7,40.6,-48.1,u_slice1/u_egress.egr_credit_q$_DFF_P_/D,u_slice1/net33:30.0 u_slice3/net33:29.9 u_slice4/net33:29.9 u_slice2/net33:29.8 u_slice5/net33:29.8
shift,hold_ss,port_ingress,75.7,42.3,-33.4,u_slice2/u_ingress.station_gid_q[5]$_DFF_P_/D,u_slice7/net169:34.3 u_slice2/net169:34.3 u_slice5/net169:34.3 u_slice3/net169:34.3 u_slice1/net169:34.2
shift,hold_ss,port_ingress_credit,153.6,102.5,-51.1,ing0_credit,net2227:32.5 net2233:32.5 net2229:32.5 net2226:32.4 net2230:32.4
shift,hold_ss,port_reset_out,106.4,56.0,-50.4,core_rst_n,core_rst_n:25.3 net3279:24.2 net1193:0.6
shift,hold_ss,port_scan_in,73.2,39.5,-33.7,u_crossbar.out_q[285]$_DFF_P_/SE,net7698:8.6 net7673:8.4 net7677:7.9 net7674:7.6 net7675:7.3
shift,hold_ss,port_scan_out,55.0,36.9,-18.1,scan_out[16],net2279:34.3 net8376:29.1 net2280:27.7 net2281:27.3 net5477:27.1
shift,hold_ss,port_unicast_in,87.1,73.1,-14.1,u_unicast.north_q[7]$_DFFE_PP_/D,net1186:7.1 net1188:7.0 net1187:6.8 net1185:6.1 _09881_:4.4
shift,hold_ss,port_unicast_out,57.8,42.2,-15.6,uc_sof,net2284:0.6 uc_sof:0.2
shift,hold_ss,spine_internal,54.9,37.9,-17.0,u_crossbar.out_q[515]$_DFF_P_/SI,net5897:43.3 net3247:26.6 net3038:25.6 net2998:25.1 net2992:13.9
shift,setup_ss,block_internal,9008.0,8870.0,-138.0,u_slice5/u_ingress.entry_check_q[5]$_DFFE_PP_/D,u_slice1/net1107:69.8 u_slice2/net1107:69.8 u_slice4/net1107:69.8 u_slice6/net1107:69.8 u_slice7/net1107:69.7
shift,setup_ss,bus_arb_credit,9472.0,9286.0,-186.0,u_arbiter.credit_q[0]$_DFF_P_/D,net3952:91.6 net3729:85.2 net3730:71.8 _02609_:69.0 net3281:66.0
shift,setup_ss,bus_arb_gnt,9213.0,8957.0,-256.0,u_slice4/u_hol.grant_q[3]$_DFFE_PP_/D,_03689_:87.5 net6753:75.8 _04265_:75.1 net6751:71.6 net5935:71.5
shift,setup_ss,bus_arb_req,9430.0,9233.0,-197.0,u_arbiter.request_q[7]$_DFF_P_/D,net3733:96.4 net3741:94.2 net3737:91.3 net3746:88.6 net3732:86.2
shift,setup_ss,bus_csr,9171.0,8959.0,-212.0,u_slice4/u_group_table.bus_wdata_q[2]$_DFF_P_/D,net5929:75.8 net4353:65.4 net4367:58.6 net4338:53.8 net4306:52.7
shift,setup_ss,bus_csr_rdata,9182.0,8952.0,-230.0,u_csr_core.read_data_q[9]$_DFFE_PP_/D,net3303:76.3 net3316:67.4 net3312:64.0 net3314:62.5 net3310:60.6
shift,setup_ss,bus_rst_n,9333.0,9084.0,-249.0,u_slice4/reset_q$_DFF_P_/D,net7748:38.2 net4182:37.1 net7746:36.1 net7749:35.0 net7747:34.9
shift,setup_ss,bus_slot_start,9485.0,9336.0,-149.0,u_slice0/slot_q$_SDFF_PP0_/D,net2432:45.2 _03684_:34.2 net5498:32.2 net2435:30.0 net2433:29.4
shift,setup_ss,bus_xbi_beat,9380.0,9153.0,-227.0,u_crossbar.in_q[897]$_DFF_P_/D,_03093_:85.9 net5952:85.0 net5954:80.8 net5906:80.1 net3843:79.1
shift,setup_ss,bus_xbo_beat,9268.0,9019.0,-249.0,u_slice3/u_egress.station_q[117]$_DFF_P_/D,_04253_:130.5 net5971:71.6 net4966:70.4 net5974:68.8 _04383_:67.0
shift,setup_ss,port_apb_in,4530.0,4476.0,-54.0,u_csr_apb.command_addr_q[12]$_DFFE_PP_/D,net5377:21.0 _09821_:10.0 _09820_:7.0 _09834_:5.0 _09857_:5.0
shift,setup_ss,port_apb_out,4641.0,4612.0,-29.0,prdata[9],prdata[8]:12.7 prdata[9]:12.5 prdata[5]:12.1 prdata[15]:11.2 prdata[14]:11.1
shift,setup_ss,port_egress,4591.0,4455.0,-136.0,egr2_beat[124],net1737:23.9 net1221:23.3 net1995:23.3 net1866:23.2 net1479:23.2
shift,setup_ss,port_egress_credit,4610.0,4539.0,-71.0,u_slice6/u_egress.egr_credit_q$_DFF_P_/D,u_slice4/net33:43.0 u_slice3/net33:43.0 u_slice7/net33:43.0 u_slice2/net33:43.0 u_slice6/net33:42.0
shift,setup_ss,port_ingress,4564.0,4507.0,-57.0,u_slice6/u_ingress.station_beat_q[94]$_DFF_P_/D,u_slice3/net155:51.0 u_slice6/net155:50.0 u_slice4/net155:50.0 u_slice5/net155:50.0 u_slice0/net155:50.0
shift,setup_ss,port_ingress_credit,4621.0,4518.0,-103.0,ing5_credit,net2227:58.1 net2229:58.0 net2226:57.7 net2230:57.7 net2232:57.6
shift,setup_ss,port_reset_in,4490.0,4465.0,-25.0,u_csr_apb.prdata_q[18]$_DFF_P_/D,net5433:6.0 _04859_:4.0 _04863_:4.0 _04845_:4.0 _04862_:4.0
shift,setup_ss,port_reset_out,4705.0,4627.0,-78.0,core_rst_n,core_rst_n:41.4 net3279:20.8 net1193:0.4
shift,setup_ss,port_scan_in,3950.0,3858.0,-92.0,u_slice0/u_hol.u_gate_head.u_icg/SE,net6995:38.0 u_slice0/net2152:34.0 net6997:31.0 net6996:24.0 u_slice0/net822:23.0
shift,setup_ss,port_scan_out,4493.0,4379.0,-114.0,scan_out[9],net8376:68.8 net7725:51.3 net6535:48.9 net2279:47.2 net5477:43.1
shift,setup_ss,port_unicast_in,4610.0,4586.0,-24.0,u_unicast.north_q[2]$_DFFE_PP_/D,net8130:15.0 net8110:15.0 net8100:15.0 net8120:14.0 net8105:14.0
shift,setup_ss,port_unicast_out,4749.0,4714.0,-35.0,uc_sof,net2284:0.4 uc_sof:0.3
shift,setup_ss,spine_internal,9103.0,8945.0,-158.0,u_crossbar.out_q[620]$_DFF_P_/D,_04125_:122.2 _07201_:72.2 net5238:60.5 _07725_:56.5 _05642_:48.3
