net,level,"total_fF (wire ground, coupling and SS Liberty pin capacitance)",coupling_fF,coupled_share,longest_run_um,neighbour,layer
_02440_,top,2.752,0.279,0.101,0.20,_09904_,M3
_02455_,top,0.530,0.000,0.000,0.00,,
_02482_,top,15.336,7.079,0.462,49.54,net4191,M6
_02609_,top,9.128,4.284,0.469,10.21,net6937,M5
_02615_,top,8.801,4.228,0.480,27.20,net2648,M7
_02618_,top,20.368,11.178,0.549,39.94,net6104,M6
_02929_,top,9.891,1.862,0.188,6.46,_02931_,M5
_02931_,top,9.935,2.678,0.270,6.46,_02929_,M5
_02943_,top,14.719,4.226,0.287,17.12,_02944_,M6
_03221_,top,9.913,4.792,0.483,11.04,net5234,M5
_03223_,top,9.254,3.763,0.407,11.52,net4189,M6
_03224_,top,8.979,3.551,0.395,8.38,_03229_,M6
_03225_,top,9.582,4.379,0.457,18.56,net2563,M7
_03229_,top,9.233,4.088,0.443,8.38,_03224_,M6
_03368_,top,12.101,4.786,0.396,12.00,_03373_,M6
_03383_,top,15.507,9.092,0.586,29.25,_04150_,M7
_03483_,top,12.329,7.616,0.618,38.72,_03496_,M6
_03486_,top,11.172,5.267,0.471,19.47,_03487_,M6
_03500_,top,11.812,6.609,0.559,25.17,_03512_,M6
_03504_,top,11.454,5.069,0.443,10.61,_03503_,M6
_03505_,top,12.249,6.354,0.519,13.06,_03515_,M6
_03518_,top,14.128,7.550,0.534,22.19,_03454_,M6
_03537_,top,8.983,2.739,0.305,11.07,net3971,M5
_03540_,top,9.441,2.171,0.230,12.36,net6892,M5
_03683_,top,7.572,1.740,0.230,0.09,_03537_,M5
_03684_,top,3.088,0.129,0.042,0.26,_02592_,M6
_03696_,top,6.703,0.943,0.141,0.02,_03708_,M6
_03712_,top,16.911,10.745,0.635,43.08,_03710_,M6
_03846_,top,2.905,0.733,0.252,7.01,_03870_,M6
_03847_,top,14.661,7.390,0.504,19.00,_02769_,M6
_03946_,top,5.478,2.516,0.459,11.18,_03947_,M6
_03947_,top,3.638,1.552,0.426,11.18,_03946_,M6
_03951_,top,4.493,2.567,0.571,10.07,_03968_,M5
_03954_,top,3.719,1.175,0.316,6.72,_03966_,M5
_03965_,top,3.623,1.852,0.511,6.14,_03949_,M7
_03989_,top,14.049,6.239,0.444,25.41,net5318,M7
_04122_,top,5.150,1.765,0.343,0.05,_02930_,M5
_04123_,top,4.205,1.515,0.360,12.53,net3561,M6
_04138_,top,17.456,7.686,0.440,11.86,_04137_,M6
_04262_,top,3.005,0.583,0.194,3.02,net3776,M6
_04377_,top,10.601,5.980,0.564,8.45,_03892_,M6
_04403_,top,13.885,5.810,0.418,10.04,net4843,M6
_04445_,top,4.129,1.335,0.323,4.22,net5991,M6
_04679_,top,2.107,0.289,0.137,3.04,net4131,M6
_04692_,top,11.319,6.576,0.581,8.63,net7017,M5
_04805_,top,10.211,5.210,0.510,13.43,_04673_,M6
_04806_,top,18.554,8.627,0.465,17.74,_04629_,M6
_04823_,top,4.021,1.061,0.264,4.46,net4303,M5
_04824_,top,8.867,1.684,0.190,0.63,_00058_,M3
_04827_,top,2.711,1.218,0.449,2.32,net6597,M3
_04829_,top,3.365,1.014,0.301,1.97,_04845_,M3
_09833_,top,3.309,0.000,0.000,0.00,,
_09834_,top,14.754,0.761,0.052,3.01,_09835_,M2
_09835_,top,14.551,1.065,0.073,3.13,net1157,M3
_09837_,top,0.917,0.000,0.000,0.49,net1145,M2
_09838_,top,0.667,0.000,0.000,0.20,net2350,M3
_09846_,top,0.719,0.000,0.000,0.58,_01215_,M4
_09847_,top,0.789,0.000,0.000,0.21,net2350,M3
_09869_,top,0.762,0.000,0.000,0.00,,
_10191_,top,5.014,0.456,0.091,0.00,,
core_rst_n,top,5.094,0.000,0.000,0.03,scan_in[18],M4
net1141,top,2.361,0.202,0.085,0.11,_09835_,M2
net1142,top,2.112,0.554,0.262,0.00,pwdata[2],M3
net1143,top,2.078,0.000,0.000,0.04,net1162,M5
net1146,top,2.126,0.202,0.095,0.22,_09834_,M2
net1147,top,2.649,1.148,0.433,12.01,net1149,M3
net1154,top,1.713,0.000,0.000,0.00,,
net1161,top,2.996,0.996,0.332,6.86,net1162,M5
net1163,top,2.671,1.067,0.399,1.35,_05075_,M3
net1165,top,2.993,0.000,0.000,0.65,test_mode,M4
net1185,top,1.639,0.438,0.267,0.38,net7611,M3
net1187,top,1.858,0.438,0.236,0.63,_09898_,M2
net1188,top,1.474,0.279,0.190,0.02,_09896_,M2
net1191,top,1.477,0.000,0.000,0.17,net7611,M3
net1192,top,1.439,0.000,0.000,0.02,_09897_,M2
net1193,top,0.628,0.000,0.000,0.00,,
net1307,top,11.091,0.000,0.000,0.00,,
net1436,top,11.235,0.254,0.023,0.00,,
net1565,top,10.988,0.000,0.000,0.00,,
net1667,top,4.752,0.000,0.000,0.00,,
net1687,top,5.129,0.277,0.054,0.00,,
net1694,top,11.076,0.000,0.000,0.00,,
net1952,top,11.269,0.103,0.009,0.00,,
net2159,top,4.810,0.103,0.021,0.00,,
net2181,top,4.653,0.127,0.027,0.00,,
net2183,top,4.941,0.102,0.021,0.02,net2184,M2
net2195,top,5.648,0.000,0.000,0.00,,
net2202,top,4.805,0.000,0.000,0.00,,
net2203,top,5.024,0.000,0.000,0.00,,
net2210,top,11.298,0.000,0.000,0.04,egr7_beat[86],M2
net2226,top,10.907,0.000,0.000,0.00,,
net2228,top,10.892,0.000,0.000,0.00,,
net2229,top,10.923,0.000,0.000,0.00,,
net2230,top,10.921,0.000,0.000,0.00,,
net2231,top,10.916,0.000,0.000,0.00,,
net2232,top,11.098,0.000,0.000,0.00,,
net2233,top,10.772,0.000,0.000,0.00,,
net2251,top,3.815,1.517,0.398,0.00,,
net2253,top,4.015,0.000,0.000,0.00,,
net2254,top,4.132,0.641,0.155,0.34,net2241,M3
net2255,top,4.009,0.000,0.000,0.00,,
net2257,top,4.803,1.427,0.297,3.12,net5445,M5
net2258,top,3.773,0.000,0.000,0.00,,
net2271,top,9.551,2.845,0.298,0.36,net4637,M6
net2272,top,8.868,1.542,0.174,0.00,,
net2276,top,10.957,3.939,0.359,24.53,net2277,M6
net2277,top,10.669,3.670,0.344,24.53,net2276,M6
net2278,top,8.778,2.317,0.264,1.12,net4355,M5
net2279,top,9.028,3.746,0.415,14.02,net6003,M7
net2284,top,0.524,0.000,0.000,0.00,,
net2306,top,8.963,3.210,0.358,12.29,net4296,M6
net2430,top,8.175,0.355,0.043,0.00,,
net2431,top,5.367,1.041,0.194,0.02,_04390_,M6
net2433,top,7.799,0.000,0.000,0.03,net2768,M3
net2504,top,6.946,2.472,0.356,6.04,net7482,M5
net2617,top,8.875,2.707,0.305,7.34,net2615,M5
net2630,top,11.897,5.506,0.463,11.09,net5576,M5
net2749,top,7.398,2.601,0.352,13.01,_00908_,M5
net2755,top,11.814,2.526,0.214,6.42,_00408_,M4
net3282,top,12.330,0.000,0.000,0.00,net6894,M3
net3283,top,17.395,13.161,0.757,11.52,net4429,M5
net3291,top,22.123,16.455,0.744,21.50,_03727_,M5
net3350,top,21.326,16.530,0.775,61.38,net3789,M5
net3373,top,19.531,13.983,0.716,59.90,net3375,M5
net3734,top,14.472,6.176,0.427,12.22,net6983,M7
net3960,top,17.820,12.295,0.690,36.22,net3990,M5
net4177,top,30.053,14.658,0.488,10.11,net8023,M7
net4189,top,20.507,8.924,0.435,14.14,_04136_,M6
net4190,top,22.657,14.689,0.648,21.48,net7879,M5
net4191,top,17.563,9.607,0.547,49.54,_02482_,M6
net4210,top,12.120,3.759,0.310,0.45,net6590,M6
net4259,top,32.008,16.170,0.505,22.95,net4280,M6
net4365,top,29.538,14.023,0.475,12.48,_03243_,M5
net4515,top,14.622,5.008,0.343,10.88,net4110,M7
net4828,top,15.778,6.104,0.387,12.67,net7015,M7
net4830,top,15.556,5.927,0.381,4.99,net4845,M6
net4845,top,15.593,5.675,0.364,9.79,_02318_,M6
net4846,top,16.307,5.506,0.338,10.43,net3635,M7
net5422,top,7.281,0.000,0.000,0.29,_09834_,M2
net5424,top,13.089,7.550,0.577,52.85,net5426,M5
net5426,top,12.839,6.869,0.535,52.85,net5424,M5
net5555,top,14.856,3.096,0.208,6.32,_00195_,M5
net5556,top,7.219,0.318,0.044,1.01,net7667,M4
net5573,top,17.091,6.058,0.354,8.54,_04996_,M4
net5709,top,6.380,0.000,0.000,0.00,,
net5728,top,13.563,3.282,0.242,6.53,_02943_,M7
net5836,top,7.013,0.962,0.137,0.00,,
net5870,top,5.667,0.844,0.149,0.02,net5426,M3
net5939,top,14.822,7.684,0.518,14.14,_02631_,M7
net5945,top,17.480,6.529,0.374,10.61,net3563,M6
net5946,top,17.948,12.552,0.699,26.37,net7288,M7
net5951,top,19.454,13.067,0.672,14.53,net4977,M5
net5967,top,19.594,11.722,0.598,11.97,_03818_,M5
net6594,top,5.827,0.000,0.000,0.16,_10179_,M2
net6601,top,13.204,5.673,0.430,22.14,net2655,M7
net6603,top,14.298,6.922,0.484,13.76,net2998,M7
net6607,top,15.500,9.262,0.598,18.85,net3297,M5
net6681,top,10.576,4.295,0.406,6.27,net5335,M7
net6683,top,11.942,6.279,0.526,11.71,net2573,M7
net6685,top,12.268,7.330,0.598,20.54,_04264_,M7
net6687,top,13.803,8.619,0.624,12.16,net5519,M5
net6735,top,10.565,7.563,0.716,25.00,_05049_,M5
net6772,top,8.993,5.936,0.660,17.66,net4793,M5
net6773,top,10.238,7.086,0.692,46.34,net3348,M5
net6775,top,13.057,6.710,0.514,20.01,net2678,M5
net6781,top,8.736,6.041,0.691,23.18,net7374,M5
net6784,top,10.700,7.948,0.743,19.20,net4755,M5
net6863,top,13.213,8.460,0.640,15.74,net6801,M7
net6981,top,10.860,6.120,0.564,17.02,_03243_,M5
net7246,top,6.734,3.498,0.519,7.23,_02631_,M7
net7266,top,13.310,8.173,0.614,18.75,net2591,M7
net7274,top,10.852,4.164,0.384,7.87,net2317,M7
net7275,top,9.998,5.628,0.563,12.67,net7027,M7
net7303,top,11.247,5.967,0.531,11.01,net6997,M7
net7538,top,11.644,5.436,0.467,33.47,net5931,M7
net7745,top,8.619,0.639,0.074,2.40,net3701,M5
net7758,top,17.364,2.216,0.128,3.73,net5573,M5
net7760,top,15.480,2.383,0.154,6.87,_04665_,M6
net7879,top,15.193,6.104,0.402,28.46,net6101,M5
net7880,top,9.078,0.000,0.000,0.03,net4191,M3
net7881,top,12.209,0.000,0.000,0.00,,
net8018,top,12.530,7.137,0.570,19.84,net4618,M5
net8053,top,9.829,4.007,0.408,7.30,net5085,M7
net8058,top,7.491,3.562,0.475,4.93,_02801_,M7
net8059,top,12.826,7.105,0.554,15.10,net5337,M7
net8287,top,0.645,0.000,0.000,0.00,,
net8292,top,0.610,0.000,0.000,0.27,net8289,M2
net8297,top,0.784,0.000,0.000,0.00,,
net8302,top,0.754,0.000,0.000,0.29,_01262_,M4
net8312,top,0.624,0.000,0.000,0.34,net8308,M2
net8317,top,0.705,0.000,0.000,0.18,net8301,M2
net8644,top,0.570,0.000,0.000,0.00,,
prdata[15],top,6.246,0.000,0.000,0.00,,
prdata[24],top,6.727,0.292,0.043,0.00,prdata[19],M4
prdata[29],top,6.436,0.000,0.000,0.33,prdata[26],M4
prdata[6],top,7.277,2.938,0.404,0.00,,
prdata[8],top,7.357,3.041,0.413,0.00,prdata[7],M4
presetn,top,1.383,0.138,0.100,0.00,,
uc_sof,top,0.123,0.000,0.000,0.00,,
u_slice0/net167,slice,10.423,1.970,0.189,5.44,_02439_,M4
u_slice0/net176,slice,6.906,2.523,0.365,12.91,_04114_,M5
u_slice0/net33,slice,10.915,2.280,0.209,9.55,egr_beat[99],M5
u_slice0/net72,slice,8.951,3.119,0.348,23.80,net66,M2
u_slice0/net75,slice,9.648,3.555,0.369,4.13,net1007,M5
u_slice1/_03053_,slice,2.354,0.000,0.000,0.23,net186,M3
u_slice1/net163,slice,10.455,2.065,0.198,2.56,net36,M4
u_slice1/net33,slice,10.915,2.280,0.209,9.55,egr_beat[99],M5
u_slice1/net957,slice,10.550,3.327,0.315,14.02,net1030,M5
u_slice2/_03053_,slice,2.354,0.000,0.000,0.23,net186,M3
u_slice2/_03301_,slice,2.891,0.128,0.044,0.72,net1480,M2
u_slice2/net163,slice,10.455,2.065,0.198,2.56,net36,M4
u_slice2/net167,slice,10.423,1.970,0.189,5.44,_02439_,M4
u_slice2/net176,slice,6.906,2.523,0.365,12.91,_04114_,M5
u_slice2/net33,slice,10.915,2.280,0.209,9.55,egr_beat[99],M5
u_slice2/net957,slice,10.550,3.327,0.315,14.02,net1030,M5
u_slice3/net164,slice,10.253,3.511,0.342,5.23,ing_credit,M5
u_slice3/net167,slice,10.423,1.970,0.189,5.44,_02439_,M4
u_slice3/net176,slice,6.906,2.523,0.365,12.91,_04114_,M5
u_slice3/net33,slice,10.915,2.280,0.209,9.55,egr_beat[99],M5
u_slice4/_03053_,slice,2.354,0.000,0.000,0.23,net186,M3
u_slice4/net167,slice,10.423,1.970,0.189,5.44,_02439_,M4
u_slice4/net176,slice,6.906,2.523,0.365,12.91,_04114_,M5
u_slice4/net33,slice,10.915,2.280,0.209,9.55,egr_beat[99],M5
u_slice4/net716,slice,8.702,0.819,0.094,0.29,net788,M4
u_slice4/net837,slice,19.883,0.000,0.000,0.38,_04869_,M2
u_slice4/net957,slice,10.550,3.327,0.315,14.02,net1030,M5
u_slice5/_03301_,slice,2.891,0.128,0.044,0.72,net1480,M2
u_slice5/net173,slice,6.427,0.602,0.094,2.74,net447,M4
u_slice5/net176,slice,6.906,2.523,0.365,12.91,_04114_,M5
u_slice5/net33,slice,10.915,2.280,0.209,9.55,egr_beat[99],M5
u_slice5/net36,slice,9.800,4.088,0.417,7.67,net38,M4
u_slice5/net75,slice,9.648,3.555,0.369,4.13,net1007,M5
u_slice5/net80,slice,6.418,2.158,0.336,7.24,_02235_,M4
u_slice5/net957,slice,10.550,3.327,0.315,14.02,net1030,M5
u_slice6/net167,slice,10.423,1.970,0.189,5.44,_02439_,M4
u_slice6/net176,slice,6.906,2.523,0.365,12.91,_04114_,M5
u_slice6/net33,slice,10.915,2.280,0.209,9.55,egr_beat[99],M5
u_slice6/net36,slice,9.800,4.088,0.417,7.67,net38,M4
u_slice6/net79,slice,6.789,3.406,0.502,23.18,net107,M4
u_slice6/net957,slice,10.550,3.327,0.315,14.02,net1030,M5
u_slice7/_03301_,slice,2.891,0.128,0.044,0.72,net1480,M2
u_slice7/_04360_,slice,3.260,0.000,0.000,0.77,_10407_,M4
u_slice7/_05960_,slice,11.092,2.624,0.237,6.05,_05841_,M5
u_slice7/net167,slice,10.423,1.970,0.189,5.44,_02439_,M4
u_slice7/net176,slice,6.906,2.523,0.365,12.91,_04114_,M5
u_slice7/net957,slice,10.550,3.327,0.315,14.02,net1030,M5
