net,level,"total_fF (wire ground, coupling and SS Liberty pin capacitance)",coupling_fF,coupled_share,longest_run_um,neighbour,layer
_02440_,top,4.174,0.258,0.062,0.04,_09874_,M2
_02455_,top,0.551,0.000,0.000,0.00,,
_02609_,top,11.359,4.839,0.426,5.54,_08159_,M5
_02612_,top,9.929,3.824,0.385,5.71,_02283_,M5
_02613_,top,10.847,4.056,0.374,7.36,_03489_,M5
_02614_,top,10.654,5.820,0.546,11.97,_00288_,M7
_02615_,top,10.150,5.144,0.507,15.49,net8784,M7
_02749_,top,4.328,1.087,0.251,6.86,_02747_,M6
_02751_,top,3.341,0.661,0.198,3.12,_02753_,M6
_02756_,top,3.886,1.103,0.284,4.31,net5560,M5
_02759_,top,4.015,0.827,0.206,3.07,net3222,M5
_02764_,top,9.483,3.913,0.413,12.22,net5633,M7
_02768_,top,10.948,6.637,0.606,12.93,net4056,M7
_02774_,top,12.402,5.585,0.450,9.02,net4826,M6
_02776_,top,11.223,5.033,0.448,22.46,_02777_,M6
_02883_,top,5.178,1.795,0.347,5.02,_04013_,M6
_02888_,top,4.229,1.905,0.450,6.21,_02895_,M6
_02892_,top,4.006,1.658,0.414,6.71,_02901_,M6
_02893_,top,4.565,1.698,0.372,6.72,_02899_,M6
_02901_,top,3.869,0.983,0.254,6.71,_02892_,M6
_02906_,top,4.132,1.311,0.317,4.66,_02898_,M6
_03093_,top,16.366,10.200,0.623,9.41,_03100_,M7
_03221_,top,10.039,4.000,0.398,4.61,net5475,M7
_03383_,top,12.281,6.078,0.495,26.88,net4012,M7
_03541_,top,14.321,8.694,0.607,27.01,net3525,M7
_03543_,top,14.053,7.576,0.539,19.84,net3521,M7
_03684_,top,3.408,0.643,0.189,1.34,net4369,M7
_03688_,top,14.856,5.813,0.391,10.73,net4512,M6
_03689_,top,11.136,4.114,0.369,8.07,_04233_,M6
_03694_,top,9.964,1.922,0.193,0.00,,
_03702_,top,9.664,2.809,0.291,0.02,_05147_,M2
_03704_,top,9.047,3.544,0.392,0.00,,
_03710_,top,10.091,3.641,0.361,0.00,,
_03711_,top,8.648,1.730,0.200,0.00,,
_03714_,top,9.051,2.953,0.326,0.00,,
_03854_,top,19.235,7.537,0.392,7.36,_02632_,M7
_04123_,top,3.150,0.288,0.091,1.10,net3569,M6
_04125_,top,15.649,7.237,0.462,13.57,net7759,M7
_04253_,top,13.270,6.901,0.520,4.74,_02631_,M7
_04265_,top,17.138,6.875,0.401,7.49,_00486_,M7
_04383_,top,7.230,3.219,0.445,15.55,_03766_,M6
_04421_,top,1.903,0.288,0.151,1.76,net3323,M6
_04422_,top,1.054,0.000,0.000,0.48,_04421_,M6
_04424_,top,2.630,0.395,0.150,2.69,net3335,M6
_04426_,top,1.485,0.000,0.000,0.30,_04416_,M6
_04433_,top,3.107,1.009,0.325,4.90,_04432_,M6
_04437_,top,4.142,1.833,0.443,7.82,_04432_,M6
_04438_,top,2.622,0.540,0.206,2.42,_04439_,M6
_04547_,top,15.745,7.286,0.463,6.91,_04568_,M7
_04549_,top,14.088,4.714,0.335,5.76,_05113_,M6
_04845_,top,1.654,0.291,0.176,1.55,net5434,M3
_04859_,top,1.034,0.000,0.000,0.09,net5437,M3
_04862_,top,1.744,0.751,0.431,4.37,_04858_,M5
_04863_,top,0.944,0.308,0.327,1.85,_04860_,M3
_05642_,top,8.287,2.956,0.357,6.78,_04430_,M7
_07201_,top,12.145,2.902,0.239,6.60,_05124_,M4
_07725_,top,18.279,5.497,0.301,11.61,net6606,M5
_09820_,top,16.129,1.339,0.083,8.50,_05068_,M5
_09821_,top,14.431,0.382,0.027,2.47,_09820_,M2
_09823_,top,0.748,0.000,0.000,0.00,,
_09834_,top,0.577,0.143,0.247,1.48,_05094_,M3
_09835_,top,0.726,0.000,0.000,0.54,_09820_,M3
_09836_,top,0.737,0.000,0.000,0.43,_09821_,M3
_09856_,top,0.712,0.000,0.000,0.43,net1161,M3
_09857_,top,0.766,0.000,0.000,0.00,,
_09881_,top,1.021,0.000,0.000,0.97,_09885_,M3
_10193_,top,0.729,0.000,0.000,0.00,,
core_rst_n,top,2.953,0.000,0.000,0.00,,
net1138,top,1.354,0.271,0.200,0.00,,
net1143,top,1.073,0.222,0.207,2.16,net1156,M3
net1144,top,1.302,0.000,0.000,0.01,paddr[8],M3
net1154,top,1.661,0.000,0.000,0.00,,
net1156,top,1.935,0.639,0.330,2.16,net1143,M3
net1161,top,1.090,0.000,0.000,0.96,clknet_leaf_2_pclk,M3
net1163,top,1.329,0.258,0.194,2.74,_09840_,M3
net1165,top,4.435,0.125,0.028,0.00,,
net1172,top,3.507,0.866,0.247,0.19,scan_in[14],M5
net1182,top,2.989,0.109,0.037,0.00,,
net1185,top,1.558,0.231,0.148,0.01,_09875_,M3
net1186,top,1.766,0.421,0.238,2.02,_09877_,M3
net1187,top,1.714,0.375,0.219,0.07,_09880_,M3
net1188,top,1.753,0.375,0.214,0.20,net8092,M3
net1193,top,0.323,0.000,0.000,0.00,,
net1221,top,8.111,0.112,0.014,0.00,,
net1256,top,4.705,0.000,0.000,0.00,,
net1277,top,5.163,0.000,0.000,0.00,,
net1278,top,4.151,0.125,0.030,0.00,,
net1281,top,4.638,0.000,0.000,0.00,,
net1479,top,8.160,0.248,0.030,0.02,egr2_beat[123],M2
net1737,top,8.293,0.000,0.000,0.97,egr4_beat[126],M2
net1772,top,4.839,0.000,0.000,0.00,,
net1781,top,4.209,0.000,0.000,0.00,,
net1796,top,5.488,0.101,0.018,0.00,,
net1797,top,4.469,0.000,0.000,0.00,,
net1866,top,8.167,0.154,0.019,0.00,,
net1877,top,5.897,0.000,0.000,0.00,,
net1995,top,8.094,0.104,0.013,0.00,,
net2226,top,10.702,0.000,0.000,0.00,,
net2227,top,10.751,0.000,0.000,0.00,,
net2228,top,10.691,0.000,0.000,0.00,,
net2229,top,10.746,0.000,0.000,0.00,,
net2230,top,10.701,0.000,0.000,0.00,,
net2231,top,10.662,0.000,0.000,0.00,,
net2232,top,10.706,0.000,0.000,0.00,,
net2233,top,10.747,0.000,0.000,0.00,,
net2235,top,6.107,1.898,0.311,10.32,net3615,M5
net2239,top,5.682,2.426,0.427,1.54,_00014_,M3
net2240,top,5.569,1.913,0.343,2.00,net3622,M5
net2241,top,3.493,0.189,0.054,0.00,,
net2245,top,6.017,2.705,0.450,2.45,net4020,M5
net2261,top,5.860,0.983,0.168,0.28,net3540,M5
net2279,top,8.879,2.022,0.228,3.39,_04687_,M6
net2280,top,7.475,1.062,0.142,0.05,net2281,M5
net2281,top,7.076,0.109,0.015,0.05,net2280,M5
net2284,top,0.528,0.000,0.000,0.00,,
net2409,top,23.977,14.924,0.622,21.36,net4655,M5
net2432,top,12.235,4.242,0.347,23.78,_03078_,M5
net2433,top,6.456,1.107,0.172,0.00,,
net2435,top,10.207,0.000,0.000,0.00,,
net2992,top,12.516,0.449,0.036,2.08,net2989,M5
net2998,top,16.216,2.835,0.175,10.10,net2999,M5
net3038,top,19.827,4.055,0.205,8.59,_02737_,M6
net3247,top,16.412,3.057,0.186,3.46,_09267_,M5
net3252,top,13.904,2.745,0.197,4.92,_04011_,M6
net3253,top,13.455,3.911,0.291,8.64,net6493,M5
net3279,top,10.088,0.000,0.000,0.00,,
net3281,top,22.996,14.323,0.623,31.62,net4468,M7
net3282,top,12.641,6.288,0.497,10.88,_03371_,M7
net3303,top,20.812,12.799,0.615,15.94,net3311,M7
net3310,top,18.734,10.529,0.562,37.25,net3820,M7
net3312,top,19.810,11.442,0.578,18.88,net3809,M5
net3314,top,18.825,11.245,0.597,28.80,net7705,M7
net3316,top,20.273,11.804,0.582,44.29,net3302,M7
net3729,top,17.878,12.253,0.685,25.15,net4806,M7
net3730,top,15.515,6.485,0.418,21.57,net3087,M5
net3732,top,17.985,13.119,0.729,18.18,net4734,M7
net3733,top,20.470,14.870,0.726,16.51,_03131_,M5
net3737,top,18.912,14.307,0.757,17.92,net4659,M5
net3741,top,19.182,13.836,0.721,14.66,_04378_,M7
net3746,top,18.960,14.620,0.771,33.22,net4788,M5
net3843,top,16.397,9.045,0.552,36.00,net3860,M5
net3952,top,22.970,17.681,0.770,33.34,_04719_,M7
net4180,top,10.790,1.627,0.151,0.00,,
net4182,top,16.704,2.419,0.145,0.00,,
net4306,top,24.748,4.214,0.170,0.00,,
net4338,top,23.347,3.197,0.137,0.13,_03301_,M6
net4353,top,26.454,5.068,0.192,0.00,,
net4362,top,14.426,5.383,0.373,0.00,,
net4367,top,27.145,5.200,0.192,0.00,,
net4500,top,16.710,6.286,0.376,4.03,net2494,M6
net4512,top,16.337,7.529,0.461,10.88,net4513,M6
net4812,top,14.530,5.044,0.347,5.76,net3977,M5
net4813,top,12.788,5.049,0.395,7.94,net3579,M5
net4966,top,21.192,15.213,0.718,22.14,net4976,M7
net5042,top,8.074,0.230,0.028,0.00,,
net5238,top,15.370,5.875,0.382,5.20,net4509,M6
net5377,top,8.782,0.117,0.013,1.21,clknet_leaf_5_pclk,M3
net5433,top,14.863,5.725,0.385,14.21,net4080,M7
net5477,top,24.419,7.362,0.302,13.18,net4079,M7
net5488,top,25.975,16.136,0.621,16.90,_03063_,M7
net5498,top,7.923,0.000,0.000,0.29,net3585,M5
net5543,top,12.957,2.331,0.180,4.61,_02804_,M5
net5854,top,6.558,0.469,0.071,0.00,,
net5887,top,6.015,2.312,0.384,0.00,,
net5897,top,17.194,5.206,0.303,7.87,_02707_,M6
net5903,top,20.970,15.055,0.718,36.30,net4621,M5
net5906,top,19.304,10.947,0.567,4.93,_04287_,M7
net5929,top,17.512,6.004,0.343,0.45,net4974,M7
net5935,top,15.504,9.346,0.603,15.23,net3946,M7
net5949,top,27.656,16.433,0.594,14.53,_04545_,M7
net5952,top,22.304,12.016,0.539,12.74,net5314,M7
net5953,top,19.704,10.281,0.522,13.57,net5909,M7
net5954,top,18.084,10.881,0.602,30.46,net3983,M5
net5971,top,16.122,10.062,0.624,28.93,_04175_,M5
net5974,top,17.142,11.346,0.662,53.82,net4112,M7
net6535,top,27.428,17.349,0.633,22.34,net4566,M5
net6751,top,9.966,4.039,0.405,3.71,_04253_,M7
net6753,top,11.212,6.577,0.587,5.57,net2409,M7
net6759,top,10.405,5.077,0.488,6.40,net5907,M7
net6995,top,13.395,3.225,0.241,0.00,,
net6996,top,7.765,0.000,0.000,0.00,,
net6997,top,12.786,0.000,0.000,0.00,,
net7673,top,2.689,0.534,0.199,0.00,,
net7674,top,2.469,0.262,0.106,0.00,,
net7675,top,2.412,0.190,0.079,0.00,,
net7677,top,2.566,0.000,0.000,0.07,_02207_,M3
net7698,top,10.379,1.758,0.169,0.02,net5142,M2
net7725,top,25.120,9.219,0.367,14.78,net4048,M6
net7746,top,12.169,3.433,0.282,0.00,,
net7747,top,10.294,2.400,0.233,0.00,,
net7748,top,14.408,4.564,0.317,0.00,,
net7749,top,14.042,3.251,0.232,0.00,,
net8100,top,0.872,0.000,0.000,0.79,_01264_,M4
net8105,top,0.691,0.000,0.000,0.00,,
net8110,top,0.801,0.000,0.000,0.02,_09883_,M2
net8115,top,0.738,0.000,0.000,0.00,,
net8120,top,0.716,0.000,0.000,0.04,_09887_,M2
net8130,top,0.837,0.000,0.000,0.52,_01263_,M2
net8167,top,1.110,0.117,0.105,1.28,_06674_,M3
net8168,top,0.945,0.000,0.000,0.74,_01406_,M3
net8358,top,0.576,0.000,0.000,0.00,,
net8376,top,25.933,12.654,0.488,58.42,net4095,M5
net8377,top,20.569,5.586,0.272,9.47,_04222_,M7
prdata[14],top,6.460,1.230,0.190,0.00,,
prdata[15],top,6.488,0.656,0.101,0.00,prdata[17],M4
prdata[16],top,7.326,1.874,0.256,0.00,,
prdata[25],top,6.920,0.458,0.066,0.00,,
prdata[26],top,6.750,0.466,0.069,0.00,,
prdata[28],top,9.038,0.439,0.049,3.43,net5403,M3
prdata[29],top,6.389,0.205,0.032,0.85,prdata[28],M3
prdata[31],top,7.301,0.223,0.031,0.00,,
prdata[5],top,7.079,3.149,0.445,0.00,,
prdata[6],top,8.394,1.226,0.146,5.66,net5412,M5
prdata[8],top,7.458,1.282,0.172,0.02,net5412,M3
prdata[9],top,7.393,4.094,0.554,0.00,,
presetn,top,1.689,0.000,0.000,0.00,,
scan_out[17],top,7.360,0.000,0.000,0.00,,
uc_sof,top,0.078,0.000,0.000,0.00,,
u_slice0/_00115_,slice,2.443,0.000,0.000,0.11,net865,M2
u_slice0/net155,slice,11.445,4.170,0.364,20.56,net46,M2
u_slice0/net2152,slice,5.573,2.159,0.387,0.00,,
u_slice0/net33,slice,9.377,1.481,0.158,4.67,net1978,M4
u_slice0/net822,slice,19.171,0.110,0.006,0.01,_07845_,M3
u_slice1/_00115_,slice,2.443,0.000,0.000,0.11,net865,M2
u_slice1/net1107,slice,15.375,5.339,0.347,9.70,_05627_,M5
u_slice1/net169,slice,11.529,4.203,0.365,7.97,net171,M2
u_slice1/net218,slice,2.589,0.584,0.225,0.61,xbi_beat[73],M4
u_slice1/net33,slice,9.377,1.481,0.158,4.67,net1978,M4
u_slice1/net75,slice,10.514,2.279,0.217,4.18,net56,M4
u_slice2/_00115_,slice,2.443,0.000,0.000,0.11,net865,M2
u_slice2/_00339_,slice,1.335,0.000,0.000,0.00,,
u_slice2/net1107,slice,15.375,5.339,0.347,9.70,_05627_,M5
u_slice2/net169,slice,11.529,4.203,0.365,7.97,net171,M2
u_slice2/net176,slice,6.958,2.378,0.342,14.26,_07921_,M5
u_slice2/net33,slice,9.377,1.481,0.158,4.67,net1978,M4
u_slice3/_00115_,slice,2.443,0.000,0.000,0.11,net865,M2
u_slice3/_00339_,slice,1.335,0.000,0.000,0.00,,
u_slice3/net1107,slice,15.375,5.339,0.347,9.70,_05627_,M5
u_slice3/net155,slice,11.445,4.170,0.364,20.56,net46,M2
u_slice3/net169,slice,11.529,4.203,0.365,7.97,net171,M2
u_slice3/net176,slice,6.958,2.378,0.342,14.26,_07921_,M5
u_slice3/net33,slice,9.377,1.481,0.158,4.67,net1978,M4
u_slice3/net93,slice,11.139,4.740,0.425,24.07,net94,M2
u_slice4/net1107,slice,15.375,5.339,0.347,9.70,_05627_,M5
u_slice4/net155,slice,11.445,4.170,0.364,20.56,net46,M2
u_slice4/net33,slice,9.377,1.481,0.158,4.67,net1978,M4
u_slice5/net1107,slice,15.375,5.339,0.347,9.70,_05627_,M5
u_slice5/net155,slice,11.445,4.170,0.364,20.56,net46,M2
u_slice5/net169,slice,11.529,4.203,0.365,7.97,net171,M2
u_slice5/net33,slice,9.377,1.481,0.158,4.67,net1978,M4
u_slice6/net1107,slice,15.375,5.339,0.347,9.70,_05627_,M5
u_slice6/net155,slice,11.445,4.170,0.364,20.56,net46,M2
u_slice6/net176,slice,6.958,2.378,0.342,14.26,_07921_,M5
u_slice6/net33,slice,9.377,1.481,0.158,4.67,net1978,M4
u_slice7/_00115_,slice,2.443,0.000,0.000,0.11,net865,M2
u_slice7/net1107,slice,15.375,5.339,0.347,9.70,_05627_,M5
u_slice7/net169,slice,11.529,4.203,0.365,7.97,net171,M2
u_slice7/net176,slice,6.958,2.378,0.342,14.26,_07921_,M5
u_slice7/net33,slice,9.377,1.481,0.158,4.67,net1978,M4
