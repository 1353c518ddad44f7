Pin order of the north and south edges
======================================

``timing_recovery`` takes ``cd_data`` and ``cd_valid`` on its north edge, where CD
compensation abuts it, and gives ``eq_data`` and ``eq_valid`` on its south edge, where the MIMO
equalizer abuts it. The tables list every pin of both edges from west to east. They are written by
``make top-pin-order`` from the floorplan database, in which ``flow/timing_recovery/floorplan.tcl``
places the pins, for a partition outline of 173.664 x 69.120 um. They must be written again whenever the
partition outline or its pin plan changes.

Every pin is a 0.024 x 0.300 um rectangle on M5 that touches the edge,
centred at the x position given, which counts from the west edge of the die. The die is
757.656 x 164.240 um.

The bits that partition (p, g) serves, ``[256p + 64g +: 64]``, lie over its column g, in the order
of the partition pins that they meet. The routes over the partitions therefore never cross. Where an
X bit and a Y bit meet the same partition pin position, the X bit is to the west. ``cd_valid`` and
``eq_valid`` sit over the middle channel, since they serve all eight partitions.

North edge
----------

.. csv-table::
   :header: "x (um)", "Port"
   :widths: 10, 20

   30.684, ``cd_data[0]``
   32.028, ``cd_data[256]``
   33.372, ``cd_data[1]``
   34.764, ``cd_data[257]``
   36.108, ``cd_data[2]``
   37.452, ``cd_data[258]``
   38.796, ``cd_data[3]``
   40.188, ``cd_data[259]``
   41.532, ``cd_data[4]``
   42.876, ``cd_data[260]``
   44.268, ``cd_data[5]``
   45.612, ``cd_data[261]``
   46.956, ``cd_data[6]``
   48.300, ``cd_data[262]``
   49.692, ``cd_data[7]``
   51.036, ``cd_data[263]``
   52.380, ``cd_data[8]``
   53.724, ``cd_data[264]``
   55.116, ``cd_data[9]``
   56.460, ``cd_data[265]``
   57.804, ``cd_data[10]``
   59.148, ``cd_data[266]``
   60.540, ``cd_data[11]``
   61.884, ``cd_data[267]``
   63.228, ``cd_data[12]``
   64.620, ``cd_data[268]``
   65.964, ``cd_data[13]``
   67.308, ``cd_data[269]``
   68.652, ``cd_data[14]``
   70.044, ``cd_data[270]``
   71.388, ``cd_data[15]``
   72.732, ``cd_data[271]``
   74.076, ``cd_data[16]``
   75.468, ``cd_data[272]``
   76.812, ``cd_data[17]``
   78.156, ``cd_data[273]``
   79.500, ``cd_data[18]``
   80.892, ``cd_data[274]``
   82.236, ``cd_data[19]``
   83.580, ``cd_data[275]``
   84.972, ``cd_data[20]``
   86.316, ``cd_data[276]``
   87.660, ``cd_data[21]``
   89.004, ``cd_data[277]``
   90.396, ``cd_data[22]``
   91.740, ``cd_data[278]``
   93.084, ``cd_data[23]``
   94.428, ``cd_data[279]``
   95.820, ``cd_data[24]``
   97.164, ``cd_data[280]``
   98.508, ``cd_data[25]``
   99.852, ``cd_data[281]``
   101.244, ``cd_data[26]``
   102.588, ``cd_data[282]``
   103.932, ``cd_data[27]``
   105.276, ``cd_data[283]``
   106.668, ``cd_data[28]``
   108.012, ``cd_data[284]``
   109.356, ``cd_data[29]``
   110.748, ``cd_data[285]``
   112.092, ``cd_data[30]``
   113.436, ``cd_data[286]``
   114.780, ``cd_data[31]``
   116.172, ``cd_data[287]``
   117.516, ``cd_data[32]``
   118.860, ``cd_data[288]``
   120.204, ``cd_data[33]``
   121.596, ``cd_data[289]``
   122.940, ``cd_data[34]``
   124.284, ``cd_data[290]``
   125.628, ``cd_data[35]``
   127.020, ``cd_data[291]``
   128.364, ``cd_data[36]``
   129.708, ``cd_data[292]``
   131.100, ``cd_data[37]``
   132.444, ``cd_data[293]``
   133.788, ``cd_data[38]``
   135.132, ``cd_data[294]``
   136.524, ``cd_data[39]``
   137.868, ``cd_data[295]``
   139.212, ``cd_data[40]``
   140.556, ``cd_data[296]``
   141.948, ``cd_data[41]``
   143.292, ``cd_data[297]``
   144.636, ``cd_data[42]``
   145.980, ``cd_data[298]``
   147.372, ``cd_data[43]``
   148.716, ``cd_data[299]``
   150.060, ``cd_data[44]``
   151.452, ``cd_data[300]``
   152.796, ``cd_data[45]``
   154.140, ``cd_data[301]``
   155.484, ``cd_data[46]``
   156.876, ``cd_data[302]``
   158.220, ``cd_data[47]``
   159.564, ``cd_data[303]``
   160.908, ``cd_data[48]``
   162.300, ``cd_data[304]``
   163.644, ``cd_data[49]``
   164.988, ``cd_data[305]``
   166.332, ``cd_data[50]``
   167.724, ``cd_data[306]``
   169.068, ``cd_data[51]``
   170.412, ``cd_data[307]``
   171.804, ``cd_data[52]``
   173.148, ``cd_data[308]``
   174.492, ``cd_data[53]``
   175.836, ``cd_data[309]``
   177.228, ``cd_data[54]``
   178.572, ``cd_data[310]``
   179.916, ``cd_data[55]``
   181.260, ``cd_data[311]``
   182.652, ``cd_data[56]``
   183.996, ``cd_data[312]``
   185.340, ``cd_data[57]``
   186.684, ``cd_data[313]``
   188.076, ``cd_data[58]``
   189.420, ``cd_data[314]``
   190.764, ``cd_data[59]``
   192.108, ``cd_data[315]``
   193.500, ``cd_data[60]``
   194.844, ``cd_data[316]``
   196.188, ``cd_data[61]``
   197.580, ``cd_data[317]``
   198.924, ``cd_data[62]``
   200.268, ``cd_data[318]``
   201.612, ``cd_data[63]``
   203.004, ``cd_data[319]``
   214.380, ``cd_data[64]``
   215.724, ``cd_data[320]``
   217.068, ``cd_data[65]``
   218.460, ``cd_data[321]``
   219.804, ``cd_data[66]``
   221.148, ``cd_data[322]``
   222.492, ``cd_data[67]``
   223.884, ``cd_data[323]``
   225.228, ``cd_data[68]``
   226.572, ``cd_data[324]``
   227.964, ``cd_data[69]``
   229.308, ``cd_data[325]``
   230.652, ``cd_data[70]``
   231.996, ``cd_data[326]``
   233.388, ``cd_data[71]``
   234.732, ``cd_data[327]``
   236.076, ``cd_data[72]``
   237.420, ``cd_data[328]``
   238.812, ``cd_data[73]``
   240.156, ``cd_data[329]``
   241.500, ``cd_data[74]``
   242.844, ``cd_data[330]``
   244.236, ``cd_data[75]``
   245.580, ``cd_data[331]``
   246.924, ``cd_data[76]``
   248.316, ``cd_data[332]``
   249.660, ``cd_data[77]``
   251.004, ``cd_data[333]``
   252.348, ``cd_data[78]``
   253.740, ``cd_data[334]``
   255.084, ``cd_data[79]``
   256.428, ``cd_data[335]``
   257.772, ``cd_data[80]``
   259.164, ``cd_data[336]``
   260.508, ``cd_data[81]``
   261.852, ``cd_data[337]``
   263.196, ``cd_data[82]``
   264.588, ``cd_data[338]``
   265.932, ``cd_data[83]``
   267.276, ``cd_data[339]``
   268.668, ``cd_data[84]``
   270.012, ``cd_data[340]``
   271.356, ``cd_data[85]``
   272.700, ``cd_data[341]``
   274.092, ``cd_data[86]``
   275.436, ``cd_data[342]``
   276.780, ``cd_data[87]``
   278.124, ``cd_data[343]``
   279.516, ``cd_data[88]``
   280.860, ``cd_data[344]``
   282.204, ``cd_data[89]``
   283.548, ``cd_data[345]``
   284.940, ``cd_data[90]``
   286.284, ``cd_data[346]``
   287.628, ``cd_data[91]``
   288.972, ``cd_data[347]``
   290.364, ``cd_data[92]``
   291.708, ``cd_data[348]``
   293.052, ``cd_data[93]``
   294.444, ``cd_data[349]``
   295.788, ``cd_data[94]``
   297.132, ``cd_data[350]``
   298.476, ``cd_data[95]``
   299.868, ``cd_data[351]``
   301.212, ``cd_data[96]``
   302.556, ``cd_data[352]``
   303.900, ``cd_data[97]``
   305.292, ``cd_data[353]``
   306.636, ``cd_data[98]``
   307.980, ``cd_data[354]``
   309.324, ``cd_data[99]``
   310.716, ``cd_data[355]``
   312.060, ``cd_data[100]``
   313.404, ``cd_data[356]``
   314.796, ``cd_data[101]``
   316.140, ``cd_data[357]``
   317.484, ``cd_data[102]``
   318.828, ``cd_data[358]``
   320.220, ``cd_data[103]``
   321.564, ``cd_data[359]``
   322.908, ``cd_data[104]``
   324.252, ``cd_data[360]``
   325.644, ``cd_data[105]``
   326.988, ``cd_data[361]``
   328.332, ``cd_data[106]``
   329.676, ``cd_data[362]``
   331.068, ``cd_data[107]``
   332.412, ``cd_data[363]``
   333.756, ``cd_data[108]``
   335.148, ``cd_data[364]``
   336.492, ``cd_data[109]``
   337.836, ``cd_data[365]``
   339.180, ``cd_data[110]``
   340.572, ``cd_data[366]``
   341.916, ``cd_data[111]``
   343.260, ``cd_data[367]``
   344.604, ``cd_data[112]``
   345.996, ``cd_data[368]``
   347.340, ``cd_data[113]``
   348.684, ``cd_data[369]``
   350.028, ``cd_data[114]``
   351.420, ``cd_data[370]``
   352.764, ``cd_data[115]``
   354.108, ``cd_data[371]``
   355.500, ``cd_data[116]``
   356.844, ``cd_data[372]``
   358.188, ``cd_data[117]``
   359.532, ``cd_data[373]``
   360.924, ``cd_data[118]``
   362.268, ``cd_data[374]``
   363.612, ``cd_data[119]``
   364.956, ``cd_data[375]``
   366.348, ``cd_data[120]``
   367.692, ``cd_data[376]``
   369.036, ``cd_data[121]``
   370.380, ``cd_data[377]``
   371.772, ``cd_data[122]``
   373.116, ``cd_data[378]``
   374.460, ``cd_data[123]``
   375.804, ``cd_data[379]``
   377.196, ``cd_data[124]``
   378.540, ``cd_data[380]``
   379.884, ``cd_data[125]``
   381.276, ``cd_data[381]``
   382.620, ``cd_data[126]``
   383.964, ``cd_data[382]``
   385.308, ``cd_data[127]``
   386.700, ``cd_data[383]``
   392.364, ``cd_valid``
   398.028, ``cd_data[128]``
   399.372, ``cd_data[384]``
   400.716, ``cd_data[129]``
   402.108, ``cd_data[385]``
   403.452, ``cd_data[130]``
   404.796, ``cd_data[386]``
   406.140, ``cd_data[131]``
   407.532, ``cd_data[387]``
   408.876, ``cd_data[132]``
   410.220, ``cd_data[388]``
   411.612, ``cd_data[133]``
   412.956, ``cd_data[389]``
   414.300, ``cd_data[134]``
   415.644, ``cd_data[390]``
   417.036, ``cd_data[135]``
   418.380, ``cd_data[391]``
   419.724, ``cd_data[136]``
   421.068, ``cd_data[392]``
   422.460, ``cd_data[137]``
   423.804, ``cd_data[393]``
   425.148, ``cd_data[138]``
   426.492, ``cd_data[394]``
   427.884, ``cd_data[139]``
   429.228, ``cd_data[395]``
   430.572, ``cd_data[140]``
   431.964, ``cd_data[396]``
   433.308, ``cd_data[141]``
   434.652, ``cd_data[397]``
   435.996, ``cd_data[142]``
   437.388, ``cd_data[398]``
   438.732, ``cd_data[143]``
   440.076, ``cd_data[399]``
   441.420, ``cd_data[144]``
   442.812, ``cd_data[400]``
   444.156, ``cd_data[145]``
   445.500, ``cd_data[401]``
   446.844, ``cd_data[146]``
   448.236, ``cd_data[402]``
   449.580, ``cd_data[147]``
   450.924, ``cd_data[403]``
   452.316, ``cd_data[148]``
   453.660, ``cd_data[404]``
   455.004, ``cd_data[149]``
   456.348, ``cd_data[405]``
   457.740, ``cd_data[150]``
   459.084, ``cd_data[406]``
   460.428, ``cd_data[151]``
   461.772, ``cd_data[407]``
   463.164, ``cd_data[152]``
   464.508, ``cd_data[408]``
   465.852, ``cd_data[153]``
   467.196, ``cd_data[409]``
   468.588, ``cd_data[154]``
   469.932, ``cd_data[410]``
   471.276, ``cd_data[155]``
   472.620, ``cd_data[411]``
   474.012, ``cd_data[156]``
   475.356, ``cd_data[412]``
   476.700, ``cd_data[157]``
   478.092, ``cd_data[413]``
   479.436, ``cd_data[158]``
   480.780, ``cd_data[414]``
   482.124, ``cd_data[159]``
   483.516, ``cd_data[415]``
   484.860, ``cd_data[160]``
   486.204, ``cd_data[416]``
   487.548, ``cd_data[161]``
   488.940, ``cd_data[417]``
   490.284, ``cd_data[162]``
   491.628, ``cd_data[418]``
   492.972, ``cd_data[163]``
   494.364, ``cd_data[419]``
   495.708, ``cd_data[164]``
   497.052, ``cd_data[420]``
   498.444, ``cd_data[165]``
   499.788, ``cd_data[421]``
   501.132, ``cd_data[166]``
   502.476, ``cd_data[422]``
   503.868, ``cd_data[167]``
   505.212, ``cd_data[423]``
   506.556, ``cd_data[168]``
   507.900, ``cd_data[424]``
   509.292, ``cd_data[169]``
   510.636, ``cd_data[425]``
   511.980, ``cd_data[170]``
   513.324, ``cd_data[426]``
   514.716, ``cd_data[171]``
   516.060, ``cd_data[427]``
   517.404, ``cd_data[172]``
   518.796, ``cd_data[428]``
   520.140, ``cd_data[173]``
   521.484, ``cd_data[429]``
   522.828, ``cd_data[174]``
   524.220, ``cd_data[430]``
   525.564, ``cd_data[175]``
   526.908, ``cd_data[431]``
   528.252, ``cd_data[176]``
   529.644, ``cd_data[432]``
   530.988, ``cd_data[177]``
   532.332, ``cd_data[433]``
   533.676, ``cd_data[178]``
   535.068, ``cd_data[434]``
   536.412, ``cd_data[179]``
   537.756, ``cd_data[435]``
   539.148, ``cd_data[180]``
   540.492, ``cd_data[436]``
   541.836, ``cd_data[181]``
   543.180, ``cd_data[437]``
   544.572, ``cd_data[182]``
   545.916, ``cd_data[438]``
   547.260, ``cd_data[183]``
   548.604, ``cd_data[439]``
   549.996, ``cd_data[184]``
   551.340, ``cd_data[440]``
   552.684, ``cd_data[185]``
   554.028, ``cd_data[441]``
   555.420, ``cd_data[186]``
   556.764, ``cd_data[442]``
   558.108, ``cd_data[187]``
   559.452, ``cd_data[443]``
   560.844, ``cd_data[188]``
   562.188, ``cd_data[444]``
   563.532, ``cd_data[189]``
   564.924, ``cd_data[445]``
   566.268, ``cd_data[190]``
   567.612, ``cd_data[446]``
   568.956, ``cd_data[191]``
   570.348, ``cd_data[447]``
   581.676, ``cd_data[192]``
   583.020, ``cd_data[448]``
   584.364, ``cd_data[193]``
   585.756, ``cd_data[449]``
   587.100, ``cd_data[194]``
   588.444, ``cd_data[450]``
   589.788, ``cd_data[195]``
   591.180, ``cd_data[451]``
   592.524, ``cd_data[196]``
   593.868, ``cd_data[452]``
   595.260, ``cd_data[197]``
   596.604, ``cd_data[453]``
   597.948, ``cd_data[198]``
   599.292, ``cd_data[454]``
   600.684, ``cd_data[199]``
   602.028, ``cd_data[455]``
   603.372, ``cd_data[200]``
   604.716, ``cd_data[456]``
   606.108, ``cd_data[201]``
   607.452, ``cd_data[457]``
   608.796, ``cd_data[202]``
   610.140, ``cd_data[458]``
   611.532, ``cd_data[203]``
   612.876, ``cd_data[459]``
   614.220, ``cd_data[204]``
   615.612, ``cd_data[460]``
   616.956, ``cd_data[205]``
   618.300, ``cd_data[461]``
   619.644, ``cd_data[206]``
   621.036, ``cd_data[462]``
   622.380, ``cd_data[207]``
   623.724, ``cd_data[463]``
   625.068, ``cd_data[208]``
   626.460, ``cd_data[464]``
   627.804, ``cd_data[209]``
   629.148, ``cd_data[465]``
   630.492, ``cd_data[210]``
   631.884, ``cd_data[466]``
   633.228, ``cd_data[211]``
   634.572, ``cd_data[467]``
   635.964, ``cd_data[212]``
   637.308, ``cd_data[468]``
   638.652, ``cd_data[213]``
   639.996, ``cd_data[469]``
   641.388, ``cd_data[214]``
   642.732, ``cd_data[470]``
   644.076, ``cd_data[215]``
   645.420, ``cd_data[471]``
   646.812, ``cd_data[216]``
   648.156, ``cd_data[472]``
   649.500, ``cd_data[217]``
   650.844, ``cd_data[473]``
   652.236, ``cd_data[218]``
   653.580, ``cd_data[474]``
   654.924, ``cd_data[219]``
   656.268, ``cd_data[475]``
   657.660, ``cd_data[220]``
   659.004, ``cd_data[476]``
   660.348, ``cd_data[221]``
   661.740, ``cd_data[477]``
   663.084, ``cd_data[222]``
   664.428, ``cd_data[478]``
   665.772, ``cd_data[223]``
   667.164, ``cd_data[479]``
   668.508, ``cd_data[224]``
   669.852, ``cd_data[480]``
   671.196, ``cd_data[225]``
   672.588, ``cd_data[481]``
   673.932, ``cd_data[226]``
   675.276, ``cd_data[482]``
   676.620, ``cd_data[227]``
   678.012, ``cd_data[483]``
   679.356, ``cd_data[228]``
   680.700, ``cd_data[484]``
   682.092, ``cd_data[229]``
   683.436, ``cd_data[485]``
   684.780, ``cd_data[230]``
   686.124, ``cd_data[486]``
   687.516, ``cd_data[231]``
   688.860, ``cd_data[487]``
   690.204, ``cd_data[232]``
   691.548, ``cd_data[488]``
   692.940, ``cd_data[233]``
   694.284, ``cd_data[489]``
   695.628, ``cd_data[234]``
   696.972, ``cd_data[490]``
   698.364, ``cd_data[235]``
   699.708, ``cd_data[491]``
   701.052, ``cd_data[236]``
   702.444, ``cd_data[492]``
   703.788, ``cd_data[237]``
   705.132, ``cd_data[493]``
   706.476, ``cd_data[238]``
   707.868, ``cd_data[494]``
   709.212, ``cd_data[239]``
   710.556, ``cd_data[495]``
   711.900, ``cd_data[240]``
   713.292, ``cd_data[496]``
   714.636, ``cd_data[241]``
   715.980, ``cd_data[497]``
   717.324, ``cd_data[242]``
   718.716, ``cd_data[498]``
   720.060, ``cd_data[243]``
   721.404, ``cd_data[499]``
   722.796, ``cd_data[244]``
   724.140, ``cd_data[500]``
   725.484, ``cd_data[245]``
   726.828, ``cd_data[501]``
   728.220, ``cd_data[246]``
   729.564, ``cd_data[502]``
   730.908, ``cd_data[247]``
   732.252, ``cd_data[503]``
   733.644, ``cd_data[248]``
   734.988, ``cd_data[504]``
   736.332, ``cd_data[249]``
   737.676, ``cd_data[505]``
   739.068, ``cd_data[250]``
   740.412, ``cd_data[506]``
   741.756, ``cd_data[251]``
   743.100, ``cd_data[507]``
   744.492, ``cd_data[252]``
   745.836, ``cd_data[508]``
   747.180, ``cd_data[253]``
   748.572, ``cd_data[509]``
   749.916, ``cd_data[254]``
   751.260, ``cd_data[510]``
   752.604, ``cd_data[255]``
   753.996, ``cd_data[511]``

South edge
----------

.. csv-table::
   :header: "x (um)", "Port"
   :widths: 10, 20

   30.684, ``eq_data[63]``
   32.028, ``eq_data[319]``
   33.372, ``eq_data[62]``
   34.764, ``eq_data[318]``
   36.108, ``eq_data[61]``
   37.452, ``eq_data[317]``
   38.796, ``eq_data[60]``
   40.188, ``eq_data[316]``
   41.532, ``eq_data[59]``
   42.876, ``eq_data[315]``
   44.268, ``eq_data[58]``
   45.612, ``eq_data[314]``
   46.956, ``eq_data[57]``
   48.300, ``eq_data[313]``
   49.692, ``eq_data[56]``
   51.036, ``eq_data[312]``
   52.380, ``eq_data[55]``
   53.724, ``eq_data[311]``
   55.116, ``eq_data[54]``
   56.460, ``eq_data[310]``
   57.804, ``eq_data[53]``
   59.148, ``eq_data[309]``
   60.540, ``eq_data[52]``
   61.884, ``eq_data[308]``
   63.228, ``eq_data[51]``
   64.620, ``eq_data[307]``
   65.964, ``eq_data[50]``
   67.308, ``eq_data[306]``
   68.652, ``eq_data[49]``
   70.044, ``eq_data[305]``
   71.388, ``eq_data[48]``
   72.732, ``eq_data[304]``
   74.076, ``eq_data[47]``
   75.468, ``eq_data[303]``
   76.812, ``eq_data[46]``
   78.156, ``eq_data[302]``
   79.500, ``eq_data[45]``
   80.892, ``eq_data[301]``
   82.236, ``eq_data[44]``
   83.580, ``eq_data[300]``
   84.972, ``eq_data[43]``
   86.316, ``eq_data[299]``
   87.660, ``eq_data[42]``
   89.004, ``eq_data[298]``
   90.396, ``eq_data[41]``
   91.740, ``eq_data[297]``
   93.084, ``eq_data[40]``
   94.428, ``eq_data[296]``
   95.820, ``eq_data[39]``
   97.164, ``eq_data[295]``
   98.508, ``eq_data[38]``
   99.852, ``eq_data[294]``
   101.244, ``eq_data[37]``
   102.588, ``eq_data[293]``
   103.932, ``eq_data[36]``
   105.276, ``eq_data[292]``
   106.668, ``eq_data[35]``
   108.012, ``eq_data[291]``
   109.356, ``eq_data[34]``
   110.748, ``eq_data[290]``
   112.092, ``eq_data[33]``
   113.436, ``eq_data[289]``
   114.780, ``eq_data[32]``
   116.172, ``eq_data[288]``
   117.516, ``eq_data[31]``
   118.860, ``eq_data[287]``
   120.204, ``eq_data[30]``
   121.596, ``eq_data[286]``
   122.940, ``eq_data[29]``
   124.284, ``eq_data[285]``
   125.628, ``eq_data[28]``
   127.020, ``eq_data[284]``
   128.364, ``eq_data[27]``
   129.708, ``eq_data[283]``
   131.100, ``eq_data[26]``
   132.444, ``eq_data[282]``
   133.788, ``eq_data[25]``
   135.132, ``eq_data[281]``
   136.524, ``eq_data[24]``
   137.868, ``eq_data[280]``
   139.212, ``eq_data[23]``
   140.556, ``eq_data[279]``
   141.948, ``eq_data[22]``
   143.292, ``eq_data[278]``
   144.636, ``eq_data[21]``
   145.980, ``eq_data[277]``
   147.372, ``eq_data[20]``
   148.716, ``eq_data[276]``
   150.060, ``eq_data[19]``
   151.452, ``eq_data[275]``
   152.796, ``eq_data[18]``
   154.140, ``eq_data[274]``
   155.484, ``eq_data[17]``
   156.876, ``eq_data[273]``
   158.220, ``eq_data[16]``
   159.564, ``eq_data[272]``
   160.908, ``eq_data[15]``
   162.300, ``eq_data[271]``
   163.644, ``eq_data[14]``
   164.988, ``eq_data[270]``
   166.332, ``eq_data[13]``
   167.724, ``eq_data[269]``
   169.068, ``eq_data[12]``
   170.412, ``eq_data[268]``
   171.804, ``eq_data[11]``
   173.148, ``eq_data[267]``
   174.492, ``eq_data[10]``
   175.836, ``eq_data[266]``
   177.228, ``eq_data[9]``
   178.572, ``eq_data[265]``
   179.916, ``eq_data[8]``
   181.260, ``eq_data[264]``
   182.652, ``eq_data[7]``
   183.996, ``eq_data[263]``
   185.340, ``eq_data[6]``
   186.684, ``eq_data[262]``
   188.076, ``eq_data[5]``
   189.420, ``eq_data[261]``
   190.764, ``eq_data[4]``
   192.108, ``eq_data[260]``
   193.500, ``eq_data[3]``
   194.844, ``eq_data[259]``
   196.188, ``eq_data[2]``
   197.580, ``eq_data[258]``
   198.924, ``eq_data[1]``
   200.268, ``eq_data[257]``
   201.612, ``eq_data[0]``
   203.004, ``eq_data[256]``
   214.380, ``eq_data[127]``
   215.724, ``eq_data[383]``
   217.068, ``eq_data[126]``
   218.460, ``eq_data[382]``
   219.804, ``eq_data[125]``
   221.148, ``eq_data[381]``
   222.492, ``eq_data[124]``
   223.884, ``eq_data[380]``
   225.228, ``eq_data[123]``
   226.572, ``eq_data[379]``
   227.964, ``eq_data[122]``
   229.308, ``eq_data[378]``
   230.652, ``eq_data[121]``
   231.996, ``eq_data[377]``
   233.388, ``eq_data[120]``
   234.732, ``eq_data[376]``
   236.076, ``eq_data[119]``
   237.420, ``eq_data[375]``
   238.812, ``eq_data[118]``
   240.156, ``eq_data[374]``
   241.500, ``eq_data[117]``
   242.844, ``eq_data[373]``
   244.236, ``eq_data[116]``
   245.580, ``eq_data[372]``
   246.924, ``eq_data[115]``
   248.316, ``eq_data[371]``
   249.660, ``eq_data[114]``
   251.004, ``eq_data[370]``
   252.348, ``eq_data[113]``
   253.740, ``eq_data[369]``
   255.084, ``eq_data[112]``
   256.428, ``eq_data[368]``
   257.772, ``eq_data[111]``
   259.164, ``eq_data[367]``
   260.508, ``eq_data[110]``
   261.852, ``eq_data[366]``
   263.196, ``eq_data[109]``
   264.588, ``eq_data[365]``
   265.932, ``eq_data[108]``
   267.276, ``eq_data[364]``
   268.668, ``eq_data[107]``
   270.012, ``eq_data[363]``
   271.356, ``eq_data[106]``
   272.700, ``eq_data[362]``
   274.092, ``eq_data[105]``
   275.436, ``eq_data[361]``
   276.780, ``eq_data[104]``
   278.124, ``eq_data[360]``
   279.516, ``eq_data[103]``
   280.860, ``eq_data[359]``
   282.204, ``eq_data[102]``
   283.548, ``eq_data[358]``
   284.940, ``eq_data[101]``
   286.284, ``eq_data[357]``
   287.628, ``eq_data[100]``
   288.972, ``eq_data[356]``
   290.364, ``eq_data[99]``
   291.708, ``eq_data[355]``
   293.052, ``eq_data[98]``
   294.444, ``eq_data[354]``
   295.788, ``eq_data[97]``
   297.132, ``eq_data[353]``
   298.476, ``eq_data[96]``
   299.868, ``eq_data[352]``
   301.212, ``eq_data[95]``
   302.556, ``eq_data[351]``
   303.900, ``eq_data[94]``
   305.292, ``eq_data[350]``
   306.636, ``eq_data[93]``
   307.980, ``eq_data[349]``
   309.324, ``eq_data[92]``
   310.716, ``eq_data[348]``
   312.060, ``eq_data[91]``
   313.404, ``eq_data[347]``
   314.796, ``eq_data[90]``
   316.140, ``eq_data[346]``
   317.484, ``eq_data[89]``
   318.828, ``eq_data[345]``
   320.220, ``eq_data[88]``
   321.564, ``eq_data[344]``
   322.908, ``eq_data[87]``
   324.252, ``eq_data[343]``
   325.644, ``eq_data[86]``
   326.988, ``eq_data[342]``
   328.332, ``eq_data[85]``
   329.676, ``eq_data[341]``
   331.068, ``eq_data[84]``
   332.412, ``eq_data[340]``
   333.756, ``eq_data[83]``
   335.148, ``eq_data[339]``
   336.492, ``eq_data[82]``
   337.836, ``eq_data[338]``
   339.180, ``eq_data[81]``
   340.572, ``eq_data[337]``
   341.916, ``eq_data[80]``
   343.260, ``eq_data[336]``
   344.604, ``eq_data[79]``
   345.996, ``eq_data[335]``
   347.340, ``eq_data[78]``
   348.684, ``eq_data[334]``
   350.028, ``eq_data[77]``
   351.420, ``eq_data[333]``
   352.764, ``eq_data[76]``
   354.108, ``eq_data[332]``
   355.500, ``eq_data[75]``
   356.844, ``eq_data[331]``
   358.188, ``eq_data[74]``
   359.532, ``eq_data[330]``
   360.924, ``eq_data[73]``
   362.268, ``eq_data[329]``
   363.612, ``eq_data[72]``
   364.956, ``eq_data[328]``
   366.348, ``eq_data[71]``
   367.692, ``eq_data[327]``
   369.036, ``eq_data[70]``
   370.380, ``eq_data[326]``
   371.772, ``eq_data[69]``
   373.116, ``eq_data[325]``
   374.460, ``eq_data[68]``
   375.804, ``eq_data[324]``
   377.196, ``eq_data[67]``
   378.540, ``eq_data[323]``
   379.884, ``eq_data[66]``
   381.276, ``eq_data[322]``
   382.620, ``eq_data[65]``
   383.964, ``eq_data[321]``
   385.308, ``eq_data[64]``
   386.700, ``eq_data[320]``
   392.364, ``eq_valid``
   398.028, ``eq_data[191]``
   399.372, ``eq_data[447]``
   400.716, ``eq_data[190]``
   402.108, ``eq_data[446]``
   403.452, ``eq_data[189]``
   404.796, ``eq_data[445]``
   406.140, ``eq_data[188]``
   407.532, ``eq_data[444]``
   408.876, ``eq_data[187]``
   410.220, ``eq_data[443]``
   411.612, ``eq_data[186]``
   412.956, ``eq_data[442]``
   414.300, ``eq_data[185]``
   415.644, ``eq_data[441]``
   417.036, ``eq_data[184]``
   418.380, ``eq_data[440]``
   419.724, ``eq_data[183]``
   421.068, ``eq_data[439]``
   422.460, ``eq_data[182]``
   423.804, ``eq_data[438]``
   425.148, ``eq_data[181]``
   426.492, ``eq_data[437]``
   427.884, ``eq_data[180]``
   429.228, ``eq_data[436]``
   430.572, ``eq_data[179]``
   431.964, ``eq_data[435]``
   433.308, ``eq_data[178]``
   434.652, ``eq_data[434]``
   435.996, ``eq_data[177]``
   437.388, ``eq_data[433]``
   438.732, ``eq_data[176]``
   440.076, ``eq_data[432]``
   441.420, ``eq_data[175]``
   442.812, ``eq_data[431]``
   444.156, ``eq_data[174]``
   445.500, ``eq_data[430]``
   446.844, ``eq_data[173]``
   448.236, ``eq_data[429]``
   449.580, ``eq_data[172]``
   450.924, ``eq_data[428]``
   452.316, ``eq_data[171]``
   453.660, ``eq_data[427]``
   455.004, ``eq_data[170]``
   456.348, ``eq_data[426]``
   457.740, ``eq_data[169]``
   459.084, ``eq_data[425]``
   460.428, ``eq_data[168]``
   461.772, ``eq_data[424]``
   463.164, ``eq_data[167]``
   464.508, ``eq_data[423]``
   465.852, ``eq_data[166]``
   467.196, ``eq_data[422]``
   468.588, ``eq_data[165]``
   469.932, ``eq_data[421]``
   471.276, ``eq_data[164]``
   472.620, ``eq_data[420]``
   474.012, ``eq_data[163]``
   475.356, ``eq_data[419]``
   476.700, ``eq_data[162]``
   478.092, ``eq_data[418]``
   479.436, ``eq_data[161]``
   480.780, ``eq_data[417]``
   482.124, ``eq_data[160]``
   483.516, ``eq_data[416]``
   484.860, ``eq_data[159]``
   486.204, ``eq_data[415]``
   487.548, ``eq_data[158]``
   488.940, ``eq_data[414]``
   490.284, ``eq_data[157]``
   491.628, ``eq_data[413]``
   492.972, ``eq_data[156]``
   494.364, ``eq_data[412]``
   495.708, ``eq_data[155]``
   497.052, ``eq_data[411]``
   498.444, ``eq_data[154]``
   499.788, ``eq_data[410]``
   501.132, ``eq_data[153]``
   502.476, ``eq_data[409]``
   503.868, ``eq_data[152]``
   505.212, ``eq_data[408]``
   506.556, ``eq_data[151]``
   507.900, ``eq_data[407]``
   509.292, ``eq_data[150]``
   510.636, ``eq_data[406]``
   511.980, ``eq_data[149]``
   513.324, ``eq_data[405]``
   514.716, ``eq_data[148]``
   516.060, ``eq_data[404]``
   517.404, ``eq_data[147]``
   518.796, ``eq_data[403]``
   520.140, ``eq_data[146]``
   521.484, ``eq_data[402]``
   522.828, ``eq_data[145]``
   524.220, ``eq_data[401]``
   525.564, ``eq_data[144]``
   526.908, ``eq_data[400]``
   528.252, ``eq_data[143]``
   529.644, ``eq_data[399]``
   530.988, ``eq_data[142]``
   532.332, ``eq_data[398]``
   533.676, ``eq_data[141]``
   535.068, ``eq_data[397]``
   536.412, ``eq_data[140]``
   537.756, ``eq_data[396]``
   539.148, ``eq_data[139]``
   540.492, ``eq_data[395]``
   541.836, ``eq_data[138]``
   543.180, ``eq_data[394]``
   544.572, ``eq_data[137]``
   545.916, ``eq_data[393]``
   547.260, ``eq_data[136]``
   548.604, ``eq_data[392]``
   549.996, ``eq_data[135]``
   551.340, ``eq_data[391]``
   552.684, ``eq_data[134]``
   554.028, ``eq_data[390]``
   555.420, ``eq_data[133]``
   556.764, ``eq_data[389]``
   558.108, ``eq_data[132]``
   559.452, ``eq_data[388]``
   560.844, ``eq_data[131]``
   562.188, ``eq_data[387]``
   563.532, ``eq_data[130]``
   564.924, ``eq_data[386]``
   566.268, ``eq_data[129]``
   567.612, ``eq_data[385]``
   568.956, ``eq_data[128]``
   570.348, ``eq_data[384]``
   581.676, ``eq_data[255]``
   583.020, ``eq_data[511]``
   584.364, ``eq_data[254]``
   585.756, ``eq_data[510]``
   587.100, ``eq_data[253]``
   588.444, ``eq_data[509]``
   589.788, ``eq_data[252]``
   591.180, ``eq_data[508]``
   592.524, ``eq_data[251]``
   593.868, ``eq_data[507]``
   595.260, ``eq_data[250]``
   596.604, ``eq_data[506]``
   597.948, ``eq_data[249]``
   599.292, ``eq_data[505]``
   600.684, ``eq_data[248]``
   602.028, ``eq_data[504]``
   603.372, ``eq_data[247]``
   604.716, ``eq_data[503]``
   606.108, ``eq_data[246]``
   607.452, ``eq_data[502]``
   608.796, ``eq_data[245]``
   610.140, ``eq_data[501]``
   611.532, ``eq_data[244]``
   612.876, ``eq_data[500]``
   614.220, ``eq_data[243]``
   615.612, ``eq_data[499]``
   616.956, ``eq_data[242]``
   618.300, ``eq_data[498]``
   619.644, ``eq_data[241]``
   621.036, ``eq_data[497]``
   622.380, ``eq_data[240]``
   623.724, ``eq_data[496]``
   625.068, ``eq_data[239]``
   626.460, ``eq_data[495]``
   627.804, ``eq_data[238]``
   629.148, ``eq_data[494]``
   630.492, ``eq_data[237]``
   631.884, ``eq_data[493]``
   633.228, ``eq_data[236]``
   634.572, ``eq_data[492]``
   635.964, ``eq_data[235]``
   637.308, ``eq_data[491]``
   638.652, ``eq_data[234]``
   639.996, ``eq_data[490]``
   641.388, ``eq_data[233]``
   642.732, ``eq_data[489]``
   644.076, ``eq_data[232]``
   645.420, ``eq_data[488]``
   646.812, ``eq_data[231]``
   648.156, ``eq_data[487]``
   649.500, ``eq_data[230]``
   650.844, ``eq_data[486]``
   652.236, ``eq_data[229]``
   653.580, ``eq_data[485]``
   654.924, ``eq_data[228]``
   656.268, ``eq_data[484]``
   657.660, ``eq_data[227]``
   659.004, ``eq_data[483]``
   660.348, ``eq_data[226]``
   661.740, ``eq_data[482]``
   663.084, ``eq_data[225]``
   664.428, ``eq_data[481]``
   665.772, ``eq_data[224]``
   667.164, ``eq_data[480]``
   668.508, ``eq_data[223]``
   669.852, ``eq_data[479]``
   671.196, ``eq_data[222]``
   672.588, ``eq_data[478]``
   673.932, ``eq_data[221]``
   675.276, ``eq_data[477]``
   676.620, ``eq_data[220]``
   678.012, ``eq_data[476]``
   679.356, ``eq_data[219]``
   680.700, ``eq_data[475]``
   682.092, ``eq_data[218]``
   683.436, ``eq_data[474]``
   684.780, ``eq_data[217]``
   686.124, ``eq_data[473]``
   687.516, ``eq_data[216]``
   688.860, ``eq_data[472]``
   690.204, ``eq_data[215]``
   691.548, ``eq_data[471]``
   692.940, ``eq_data[214]``
   694.284, ``eq_data[470]``
   695.628, ``eq_data[213]``
   696.972, ``eq_data[469]``
   698.364, ``eq_data[212]``
   699.708, ``eq_data[468]``
   701.052, ``eq_data[211]``
   702.444, ``eq_data[467]``
   703.788, ``eq_data[210]``
   705.132, ``eq_data[466]``
   706.476, ``eq_data[209]``
   707.868, ``eq_data[465]``
   709.212, ``eq_data[208]``
   710.556, ``eq_data[464]``
   711.900, ``eq_data[207]``
   713.292, ``eq_data[463]``
   714.636, ``eq_data[206]``
   715.980, ``eq_data[462]``
   717.324, ``eq_data[205]``
   718.716, ``eq_data[461]``
   720.060, ``eq_data[204]``
   721.404, ``eq_data[460]``
   722.796, ``eq_data[203]``
   724.140, ``eq_data[459]``
   725.484, ``eq_data[202]``
   726.828, ``eq_data[458]``
   728.220, ``eq_data[201]``
   729.564, ``eq_data[457]``
   730.908, ``eq_data[200]``
   732.252, ``eq_data[456]``
   733.644, ``eq_data[199]``
   734.988, ``eq_data[455]``
   736.332, ``eq_data[198]``
   737.676, ``eq_data[454]``
   739.068, ``eq_data[197]``
   740.412, ``eq_data[453]``
   741.756, ``eq_data[196]``
   743.100, ``eq_data[452]``
   744.492, ``eq_data[195]``
   745.836, ``eq_data[451]``
   747.180, ``eq_data[194]``
   748.572, ``eq_data[450]``
   749.916, ``eq_data[193]``
   751.260, ``eq_data[449]``
   752.604, ``eq_data[192]``
   753.996, ``eq_data[448]``

