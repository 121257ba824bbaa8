Pin order
=========

``dwu_top`` has signal pins on its west and east edges only. The west edge
faces the cluster's ingress side, which drives the activation and gradient
streams, the AHB-Lite port, both clocks and resets, and the test pins. The
east edge faces the receiver of the drain port. The integration notes give
the interfaces and what we assume about the neighbours.

This appendix is generated from the routed top's DEF by ``make pin-table``
(``scripts/pin_table.py``). Pins are moved in the layout, never here, and
the appendix is then generated again.

Pins are counted from 0 at the north end of each edge, the same order as the
``pins_west.txt`` and ``pins_east.txt`` files of the hand-off. The y
coordinate is the centre of the pin shape in um from the block's south edge.
West pins touch x = 0 and east pins touch x = 574.128 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - From y (um)
     - To y (um)
     - Shape (um)
   * - West
     - 451
     - M4 (226), M6 (225)
     - 52.188
     - 91.164
     - 0.500 x 0.024, 0.500 x 0.032
   * - East
     - 274
     - M4 (137), M6 (137)
     - 52.236
     - 91.152
     - 0.500 x 0.024, 0.500 x 0.032

West edge
---------

.. csv-table::
   :header: "Order", "Pin", "Direction", "Layer", "y (um)", "Interface", "Neighbour"
   :widths: 8, 22, 12, 8, 12, 24, 20

   0, ``scan_in[0]``, input, M4, 91.164, test, cluster ingress
   1, ``scan_out[0]``, output, M6, 91.152, test, cluster ingress
   2, ``scan_out[1]``, output, M6, 91.024, test, cluster ingress
   3, ``scan_in[1]``, input, M4, 90.972, test, cluster ingress
   4, ``scan_out[2]``, output, M6, 90.896, test, cluster ingress
   5, ``scan_in[2]``, input, M4, 90.780, test, cluster ingress
   6, ``scan_out[3]``, output, M6, 90.704, test, cluster ingress
   7, ``scan_in[3]``, input, M4, 90.636, test, cluster ingress
   8, ``scan_out[4]``, output, M6, 90.576, test, cluster ingress
   9, ``scan_out[5]``, output, M6, 90.448, test, cluster ingress
   10, ``scan_in[4]``, input, M4, 90.444, test, cluster ingress
   11, ``scan_out[6]``, output, M6, 90.320, test, cluster ingress
   12, ``scan_in[5]``, input, M4, 90.300, test, cluster ingress
   13, ``scan_out[7]``, output, M6, 90.128, test, cluster ingress
   14, ``scan_in[6]``, input, M4, 90.108, test, cluster ingress
   15, ``scan_out[8]``, output, M6, 90.000, test, cluster ingress
   16, ``scan_in[7]``, input, M4, 89.916, test, cluster ingress
   17, ``scan_out[9]``, output, M6, 89.872, test, cluster ingress
   18, ``scan_in[8]``, input, M4, 89.772, test, cluster ingress
   19, ``scan_out[10]``, output, M6, 89.680, test, cluster ingress
   20, ``scan_in[9]``, input, M4, 89.580, test, cluster ingress
   21, ``scan_out[11]``, output, M6, 89.552, test, cluster ingress
   22, ``scan_in[10]``, input, M4, 89.436, test, cluster ingress
   23, ``scan_out[12]``, output, M6, 89.424, test, cluster ingress
   24, ``scan_out[13]``, output, M6, 89.296, test, cluster ingress
   25, ``scan_in[11]``, input, M4, 89.244, test, cluster ingress
   26, ``scan_out[14]``, output, M6, 89.104, test, cluster ingress
   27, ``scan_in[12]``, input, M4, 89.052, test, cluster ingress
   28, ``scan_out[15]``, output, M6, 88.976, test, cluster ingress
   29, ``scan_in[13]``, input, M4, 88.908, test, cluster ingress
   30, ``scan_out[32]``, output, M6, 88.848, test, cluster ingress
   31, ``scan_in[14]``, input, M4, 88.716, test, cluster ingress
   32, ``scan_out[33]``, output, M6, 88.656, test, cluster ingress
   33, ``scan_in[15]``, input, M4, 88.572, test, cluster ingress
   34, ``scan_out[34]``, output, M6, 88.528, test, cluster ingress
   35, ``scan_out[35]``, output, M6, 88.400, test, cluster ingress
   36, ``scan_in[32]``, input, M4, 88.380, test, cluster ingress
   37, ``scan_out[36]``, output, M6, 88.272, test, cluster ingress
   38, ``scan_in[33]``, input, M4, 88.188, test, cluster ingress
   39, ``scan_out[37]``, output, M6, 88.080, test, cluster ingress
   40, ``scan_in[34]``, input, M4, 88.044, test, cluster ingress
   41, ``scan_out[38]``, output, M6, 87.952, test, cluster ingress
   42, ``scan_in[35]``, input, M4, 87.852, test, cluster ingress
   43, ``scan_out[39]``, output, M6, 87.824, test, cluster ingress
   44, ``scan_in[36]``, input, M4, 87.708, test, cluster ingress
   45, ``scan_in[37]``, input, M4, 87.516, test, cluster ingress
   46, ``scan_in[38]``, input, M4, 87.324, test, cluster ingress
   47, ``scan_in[39]``, input, M4, 87.180, test, cluster ingress
   48, ``scan_in[40]``, input, M4, 86.988, test, cluster ingress
   49, ``scan_in[41]``, input, M4, 86.844, test, cluster ingress
   50, ``scan_out[40]``, output, M6, 86.736, test, cluster ingress
   51, ``scan_in[42]``, input, M4, 86.652, test, cluster ingress
   52, ``scan_out[41]``, output, M6, 86.608, test, cluster ingress
   53, ``scan_out[42]``, output, M6, 86.480, test, cluster ingress
   54, ``scan_in[43]``, input, M4, 86.460, test, cluster ingress
   55, ``scan_out[43]``, output, M6, 86.352, test, cluster ingress
   56, ``scan_in[44]``, input, M4, 86.316, test, cluster ingress
   57, ``scan_out[44]``, output, M6, 86.160, test, cluster ingress
   58, ``scan_in[45]``, input, M4, 86.124, test, cluster ingress
   59, ``scan_out[45]``, output, M6, 86.032, test, cluster ingress
   60, ``scan_in[46]``, input, M4, 85.980, test, cluster ingress
   61, ``scan_out[46]``, output, M6, 85.904, test, cluster ingress
   62, ``scan_in[47]``, input, M4, 85.788, test, cluster ingress
   63, ``scan_out[47]``, output, M6, 85.712, test, cluster ingress
   64, ``hclk``, input, M4, 85.596, fabric clock and reset, cluster ingress
   65, ``hresetn``, input, M6, 85.584, fabric clock and reset, cluster ingress
   66, ``ahb_htrans[0]``, input, M6, 85.456, registers, cluster ingress
   67, ``ahb_hsel``, input, M4, 85.452, registers, cluster ingress
   68, ``ahb_haddr[0]``, input, M6, 85.328, registers, cluster ingress
   69, ``ahb_htrans[1]``, input, M4, 85.260, registers, cluster ingress
   70, ``ahb_haddr[2]``, input, M6, 85.136, registers, cluster ingress
   71, ``ahb_haddr[1]``, input, M4, 85.068, registers, cluster ingress
   72, ``ahb_haddr[4]``, input, M6, 85.008, registers, cluster ingress
   73, ``ahb_haddr[3]``, input, M4, 84.924, registers, cluster ingress
   74, ``ahb_haddr[6]``, input, M6, 84.880, registers, cluster ingress
   75, ``ahb_haddr[5]``, input, M4, 84.732, registers, cluster ingress
   76, ``ahb_haddr[8]``, input, M6, 84.688, registers, cluster ingress
   77, ``ahb_haddr[7]``, input, M4, 84.588, registers, cluster ingress
   78, ``ahb_haddr[10]``, input, M6, 84.560, registers, cluster ingress
   79, ``ahb_hsize[0]``, input, M6, 84.432, registers, cluster ingress
   80, ``ahb_haddr[9]``, input, M4, 84.396, registers, cluster ingress
   81, ``ahb_hsize[2]``, input, M6, 84.304, registers, cluster ingress
   82, ``ahb_haddr[11]``, input, M4, 84.204, registers, cluster ingress
   83, ``ahb_hwdata[0]``, input, M6, 84.112, registers, cluster ingress
   84, ``ahb_hsize[1]``, input, M4, 84.060, registers, cluster ingress
   85, ``ahb_hwdata[2]``, input, M6, 83.984, registers, cluster ingress
   86, ``ahb_hwrite``, input, M4, 83.868, registers, cluster ingress
   87, ``ahb_hwdata[4]``, input, M6, 83.856, registers, cluster ingress
   88, ``ahb_hwdata[1]``, input, M4, 83.724, registers, cluster ingress
   89, ``ahb_hwdata[6]``, input, M6, 83.664, registers, cluster ingress
   90, ``ahb_hwdata[8]``, input, M6, 83.536, registers, cluster ingress
   91, ``ahb_hwdata[3]``, input, M4, 83.532, registers, cluster ingress
   92, ``ahb_hwdata[10]``, input, M6, 83.408, registers, cluster ingress
   93, ``ahb_hwdata[5]``, input, M4, 83.340, registers, cluster ingress
   94, ``ahb_hwdata[12]``, input, M6, 83.216, registers, cluster ingress
   95, ``ahb_hwdata[7]``, input, M4, 83.196, registers, cluster ingress
   96, ``ahb_hwdata[14]``, input, M6, 83.088, registers, cluster ingress
   97, ``ahb_hwdata[9]``, input, M4, 83.004, registers, cluster ingress
   98, ``ahb_hwdata[16]``, input, M6, 82.960, registers, cluster ingress
   99, ``ahb_hwdata[11]``, input, M4, 82.860, registers, cluster ingress
   100, ``ahb_hwdata[18]``, input, M6, 82.832, registers, cluster ingress
   101, ``ahb_hwdata[13]``, input, M4, 82.668, registers, cluster ingress
   102, ``ahb_hwdata[20]``, input, M6, 82.640, registers, cluster ingress
   103, ``ahb_hwdata[22]``, input, M6, 82.512, registers, cluster ingress
   104, ``ahb_hwdata[15]``, input, M4, 82.476, registers, cluster ingress
   105, ``ahb_hwdata[24]``, input, M6, 82.384, registers, cluster ingress
   106, ``ahb_hwdata[17]``, input, M4, 82.332, registers, cluster ingress
   107, ``ahb_hwdata[19]``, input, M4, 82.140, registers, cluster ingress
   108, ``ahb_hwdata[21]``, input, M4, 81.996, registers, cluster ingress
   109, ``ahb_hwdata[23]``, input, M4, 81.804, registers, cluster ingress
   110, ``ahb_hwdata[25]``, input, M4, 81.612, registers, cluster ingress
   111, ``ahb_hwdata[27]``, input, M4, 81.468, registers, cluster ingress
   112, ``ahb_hwdata[26]``, input, M6, 81.360, registers, cluster ingress
   113, ``ahb_hwdata[29]``, input, M4, 81.276, registers, cluster ingress
   114, ``ahb_hwdata[28]``, input, M6, 81.232, registers, cluster ingress
   115, ``ahb_hwdata[31]``, input, M4, 81.132, registers, cluster ingress
   116, ``ahb_hwdata[30]``, input, M6, 81.104, registers, cluster ingress
   117, ``ahb_hready``, input, M6, 80.976, registers, cluster ingress
   118, ``ahb_hreadyout``, output, M4, 80.940, registers, cluster ingress
   119, ``ahb_hresp``, output, M6, 80.784, registers, cluster ingress
   120, ``ahb_hrdata[0]``, output, M4, 80.748, registers, cluster ingress
   121, ``ahb_hrdata[1]``, output, M6, 80.656, registers, cluster ingress
   122, ``ahb_hrdata[2]``, output, M4, 80.604, registers, cluster ingress
   123, ``ahb_hrdata[3]``, output, M6, 80.528, registers, cluster ingress
   124, ``ahb_hrdata[4]``, output, M4, 80.412, registers, cluster ingress
   125, ``ahb_hrdata[5]``, output, M6, 80.336, registers, cluster ingress
   126, ``ahb_hrdata[6]``, output, M4, 80.268, registers, cluster ingress
   127, ``ahb_hrdata[7]``, output, M6, 80.208, registers, cluster ingress
   128, ``ahb_hrdata[9]``, output, M6, 80.080, registers, cluster ingress
   129, ``ahb_hrdata[8]``, output, M4, 80.076, registers, cluster ingress
   130, ``ahb_hrdata[11]``, output, M6, 79.952, registers, cluster ingress
   131, ``ahb_hrdata[10]``, output, M4, 79.884, registers, cluster ingress
   132, ``ahb_hrdata[13]``, output, M6, 79.760, registers, cluster ingress
   133, ``ahb_hrdata[12]``, output, M4, 79.740, registers, cluster ingress
   134, ``ahb_hrdata[15]``, output, M6, 79.632, registers, cluster ingress
   135, ``ahb_hrdata[14]``, output, M4, 79.548, registers, cluster ingress
   136, ``ahb_hrdata[17]``, output, M6, 79.504, registers, cluster ingress
   137, ``ahb_hrdata[16]``, output, M4, 79.356, registers, cluster ingress
   138, ``ahb_hrdata[19]``, output, M6, 79.312, registers, cluster ingress
   139, ``ahb_hrdata[18]``, output, M4, 79.212, registers, cluster ingress
   140, ``ahb_hrdata[21]``, output, M6, 79.184, registers, cluster ingress
   141, ``ahb_hrdata[23]``, output, M6, 79.056, registers, cluster ingress
   142, ``ahb_hrdata[20]``, output, M4, 79.020, registers, cluster ingress
   143, ``ahb_hrdata[25]``, output, M6, 78.928, registers, cluster ingress
   144, ``ahb_hrdata[22]``, output, M4, 78.876, registers, cluster ingress
   145, ``ahb_hrdata[27]``, output, M6, 78.736, registers, cluster ingress
   146, ``ahb_hrdata[24]``, output, M4, 78.684, registers, cluster ingress
   147, ``ahb_hrdata[29]``, output, M6, 78.608, registers, cluster ingress
   148, ``ahb_hrdata[26]``, output, M4, 78.492, registers, cluster ingress
   149, ``ahb_hrdata[31]``, output, M6, 78.480, registers, cluster ingress
   150, ``ahb_hrdata[28]``, output, M4, 78.348, registers, cluster ingress
   151, ``scan_out[64]``, output, M6, 78.288, test, cluster ingress
   152, ``act_ready``, output, M6, 78.160, activation, cluster ingress
   153, ``ahb_hrdata[30]``, output, M4, 78.156, registers, cluster ingress
   154, ``act_data[0]``, input, M6, 78.032, activation, cluster ingress
   155, ``scan_in[64]``, input, M4, 78.012, test, cluster ingress
   156, ``act_data[2]``, input, M6, 77.904, activation, cluster ingress
   157, ``act_valid``, input, M4, 77.820, activation, cluster ingress
   158, ``act_data[4]``, input, M6, 77.712, activation, cluster ingress
   159, ``act_last``, input, M4, 77.628, activation, cluster ingress
   160, ``act_data[6]``, input, M6, 77.584, activation, cluster ingress
   161, ``act_data[1]``, input, M4, 77.484, activation, cluster ingress
   162, ``act_data[8]``, input, M6, 77.456, activation, cluster ingress
   163, ``act_data[3]``, input, M4, 77.292, activation, cluster ingress
   164, ``act_data[10]``, input, M6, 77.264, activation, cluster ingress
   165, ``act_data[5]``, input, M4, 77.148, activation, cluster ingress
   166, ``act_data[12]``, input, M6, 77.136, activation, cluster ingress
   167, ``act_data[14]``, input, M6, 77.008, activation, cluster ingress
   168, ``act_data[7]``, input, M4, 76.956, activation, cluster ingress
   169, ``act_data[9]``, input, M4, 76.764, activation, cluster ingress
   170, ``act_data[11]``, input, M4, 76.620, activation, cluster ingress
   171, ``act_data[13]``, input, M4, 76.428, activation, cluster ingress
   172, ``act_data[15]``, input, M4, 76.284, activation, cluster ingress
   173, ``act_data[17]``, input, M4, 76.092, activation, cluster ingress
   174, ``act_data[16]``, input, M6, 75.984, activation, cluster ingress
   175, ``act_data[19]``, input, M4, 75.900, activation, cluster ingress
   176, ``act_data[18]``, input, M6, 75.792, activation, cluster ingress
   177, ``act_data[21]``, input, M4, 75.756, activation, cluster ingress
   178, ``act_data[20]``, input, M6, 75.664, activation, cluster ingress
   179, ``act_data[23]``, input, M4, 75.564, activation, cluster ingress
   180, ``act_data[22]``, input, M6, 75.536, activation, cluster ingress
   181, ``act_data[25]``, input, M4, 75.420, activation, cluster ingress
   182, ``act_data[24]``, input, M6, 75.344, activation, cluster ingress
   183, ``act_data[27]``, input, M4, 75.228, activation, cluster ingress
   184, ``act_data[26]``, input, M6, 75.216, activation, cluster ingress
   185, ``act_data[28]``, input, M6, 75.088, activation, cluster ingress
   186, ``act_data[29]``, input, M4, 75.036, activation, cluster ingress
   187, ``act_data[30]``, input, M6, 74.896, activation, cluster ingress
   188, ``act_data[31]``, input, M4, 74.892, activation, cluster ingress
   189, ``act_data[32]``, input, M6, 74.768, activation, cluster ingress
   190, ``act_data[33]``, input, M4, 74.700, activation, cluster ingress
   191, ``act_data[34]``, input, M6, 74.640, activation, cluster ingress
   192, ``act_data[35]``, input, M4, 74.556, activation, cluster ingress
   193, ``act_data[36]``, input, M6, 74.512, activation, cluster ingress
   194, ``act_data[37]``, input, M4, 74.364, activation, cluster ingress
   195, ``act_data[38]``, input, M6, 74.320, activation, cluster ingress
   196, ``act_data[40]``, input, M6, 74.192, activation, cluster ingress
   197, ``act_data[39]``, input, M4, 74.172, activation, cluster ingress
   198, ``act_data[42]``, input, M6, 74.064, activation, cluster ingress
   199, ``act_data[41]``, input, M4, 74.028, activation, cluster ingress
   200, ``act_data[44]``, input, M6, 73.872, activation, cluster ingress
   201, ``act_data[43]``, input, M4, 73.836, activation, cluster ingress
   202, ``act_data[46]``, input, M6, 73.744, activation, cluster ingress
   203, ``act_data[45]``, input, M4, 73.644, activation, cluster ingress
   204, ``act_data[48]``, input, M6, 73.616, activation, cluster ingress
   205, ``act_data[47]``, input, M4, 73.500, activation, cluster ingress
   206, ``act_data[50]``, input, M6, 73.488, activation, cluster ingress
   207, ``act_data[49]``, input, M4, 73.308, activation, cluster ingress
   208, ``act_data[52]``, input, M6, 73.296, activation, cluster ingress
   209, ``act_data[54]``, input, M6, 73.168, activation, cluster ingress
   210, ``act_data[51]``, input, M4, 73.164, activation, cluster ingress
   211, ``act_data[56]``, input, M6, 73.040, activation, cluster ingress
   212, ``act_data[53]``, input, M4, 72.972, activation, cluster ingress
   213, ``act_data[58]``, input, M6, 72.848, activation, cluster ingress
   214, ``act_data[55]``, input, M4, 72.780, activation, cluster ingress
   215, ``act_data[60]``, input, M6, 72.720, activation, cluster ingress
   216, ``act_data[57]``, input, M4, 72.636, activation, cluster ingress
   217, ``act_data[62]``, input, M6, 72.592, activation, cluster ingress
   218, ``act_data[64]``, input, M6, 72.464, activation, cluster ingress
   219, ``act_data[59]``, input, M4, 72.444, activation, cluster ingress
   220, ``act_data[61]``, input, M4, 72.300, activation, cluster ingress
   221, ``act_data[66]``, input, M6, 72.272, activation, cluster ingress
   222, ``act_data[68]``, input, M6, 72.144, activation, cluster ingress
   223, ``act_data[63]``, input, M4, 72.108, activation, cluster ingress
   224, ``act_data[70]``, input, M6, 72.016, activation, cluster ingress
   225, ``act_data[65]``, input, M4, 71.916, activation, cluster ingress
   226, ``act_data[72]``, input, M6, 71.824, activation, cluster ingress
   227, ``act_data[67]``, input, M4, 71.772, activation, cluster ingress
   228, ``act_data[74]``, input, M6, 71.696, activation, cluster ingress
   229, ``act_data[69]``, input, M4, 71.580, activation, cluster ingress
   230, ``act_data[76]``, input, M6, 71.568, activation, cluster ingress
   231, ``act_data[71]``, input, M4, 71.436, activation, cluster ingress
   232, ``act_data[73]``, input, M4, 71.244, activation, cluster ingress
   233, ``act_data[75]``, input, M4, 71.052, activation, cluster ingress
   234, ``act_data[77]``, input, M4, 70.908, activation, cluster ingress
   235, ``act_data[79]``, input, M4, 70.716, activation, cluster ingress
   236, ``act_data[81]``, input, M4, 70.572, activation, cluster ingress
   237, ``act_data[78]``, input, M6, 70.544, activation, cluster ingress
   238, ``act_data[83]``, input, M4, 70.380, activation, cluster ingress
   239, ``act_data[80]``, input, M6, 70.352, activation, cluster ingress
   240, ``act_data[82]``, input, M6, 70.224, activation, cluster ingress
   241, ``act_data[85]``, input, M4, 70.188, activation, cluster ingress
   242, ``act_data[84]``, input, M6, 70.096, activation, cluster ingress
   243, ``act_data[87]``, input, M4, 70.044, activation, cluster ingress
   244, ``act_data[86]``, input, M6, 69.904, activation, cluster ingress
   245, ``act_data[89]``, input, M4, 69.852, activation, cluster ingress
   246, ``act_data[88]``, input, M6, 69.776, activation, cluster ingress
   247, ``act_data[91]``, input, M4, 69.708, activation, cluster ingress
   248, ``act_data[90]``, input, M6, 69.648, activation, cluster ingress
   249, ``act_data[92]``, input, M6, 69.520, activation, cluster ingress
   250, ``act_data[93]``, input, M4, 69.516, activation, cluster ingress
   251, ``act_data[94]``, input, M6, 69.328, activation, cluster ingress
   252, ``act_data[95]``, input, M4, 69.324, activation, cluster ingress
   253, ``act_data[96]``, input, M6, 69.200, activation, cluster ingress
   254, ``act_data[97]``, input, M4, 69.180, activation, cluster ingress
   255, ``act_data[98]``, input, M6, 69.072, activation, cluster ingress
   256, ``act_data[99]``, input, M4, 68.988, activation, cluster ingress
   257, ``act_data[100]``, input, M6, 68.880, activation, cluster ingress
   258, ``act_data[101]``, input, M4, 68.796, activation, cluster ingress
   259, ``act_data[102]``, input, M6, 68.752, activation, cluster ingress
   260, ``act_data[103]``, input, M4, 68.652, activation, cluster ingress
   261, ``act_data[104]``, input, M6, 68.624, activation, cluster ingress
   262, ``act_data[106]``, input, M6, 68.496, activation, cluster ingress
   263, ``act_data[105]``, input, M4, 68.460, activation, cluster ingress
   264, ``act_data[107]``, input, M4, 68.316, activation, cluster ingress
   265, ``act_data[108]``, input, M6, 68.304, activation, cluster ingress
   266, ``act_data[110]``, input, M6, 68.176, activation, cluster ingress
   267, ``act_data[109]``, input, M4, 68.124, activation, cluster ingress
   268, ``act_data[112]``, input, M6, 68.048, activation, cluster ingress
   269, ``act_data[111]``, input, M4, 67.932, activation, cluster ingress
   270, ``act_data[114]``, input, M6, 67.856, activation, cluster ingress
   271, ``act_data[113]``, input, M4, 67.788, activation, cluster ingress
   272, ``act_data[116]``, input, M6, 67.728, activation, cluster ingress
   273, ``act_data[118]``, input, M6, 67.600, activation, cluster ingress
   274, ``act_data[115]``, input, M4, 67.596, activation, cluster ingress
   275, ``act_data[117]``, input, M4, 67.452, activation, cluster ingress
   276, ``act_data[120]``, input, M6, 67.408, activation, cluster ingress
   277, ``act_data[122]``, input, M6, 67.280, activation, cluster ingress
   278, ``act_data[119]``, input, M4, 67.260, activation, cluster ingress
   279, ``act_data[124]``, input, M6, 67.152, activation, cluster ingress
   280, ``act_data[121]``, input, M4, 67.068, activation, cluster ingress
   281, ``act_data[126]``, input, M6, 67.024, activation, cluster ingress
   282, ``act_data[123]``, input, M4, 66.924, activation, cluster ingress
   283, ``clk``, input, M6, 66.832, core clock and reset, cluster ingress
   284, ``act_data[125]``, input, M4, 66.732, activation, cluster ingress
   285, ``test_mode``, input, M6, 66.704, test, cluster ingress
   286, ``act_data[127]``, input, M4, 66.588, activation, cluster ingress
   287, ``grad_valid``, input, M6, 66.576, gradient, cluster ingress
   288, ``rst_n``, input, M4, 66.396, core clock and reset, cluster ingress
   289, ``grad_data[0]``, input, M6, 66.384, gradient, cluster ingress
   290, ``grad_data[2]``, input, M6, 66.256, gradient, cluster ingress
   291, ``scan_en``, input, M4, 66.204, test, cluster ingress
   292, ``grad_data[4]``, input, M6, 66.128, gradient, cluster ingress
   293, ``grad_ready``, output, M4, 66.060, gradient, cluster ingress
   294, ``grad_data[1]``, input, M4, 65.868, gradient, cluster ingress
   295, ``grad_data[3]``, input, M4, 65.724, gradient, cluster ingress
   296, ``grad_data[5]``, input, M4, 65.532, gradient, cluster ingress
   297, ``grad_data[7]``, input, M4, 65.340, gradient, cluster ingress
   298, ``grad_data[9]``, input, M4, 65.196, gradient, cluster ingress
   299, ``grad_data[6]``, input, M6, 65.168, gradient, cluster ingress
   300, ``grad_data[11]``, input, M4, 65.004, gradient, cluster ingress
   301, ``grad_data[8]``, input, M6, 64.976, gradient, cluster ingress
   302, ``grad_data[13]``, input, M4, 64.860, gradient, cluster ingress
   303, ``grad_data[10]``, input, M6, 64.848, gradient, cluster ingress
   304, ``grad_data[12]``, input, M6, 64.720, gradient, cluster ingress
   305, ``grad_data[15]``, input, M4, 64.668, gradient, cluster ingress
   306, ``grad_data[14]``, input, M6, 64.528, gradient, cluster ingress
   307, ``grad_data[17]``, input, M4, 64.476, gradient, cluster ingress
   308, ``grad_data[16]``, input, M6, 64.400, gradient, cluster ingress
   309, ``grad_data[19]``, input, M4, 64.332, gradient, cluster ingress
   310, ``grad_data[18]``, input, M6, 64.272, gradient, cluster ingress
   311, ``grad_data[20]``, input, M6, 64.144, gradient, cluster ingress
   312, ``grad_data[21]``, input, M4, 64.140, gradient, cluster ingress
   313, ``grad_data[23]``, input, M4, 63.996, gradient, cluster ingress
   314, ``grad_data[22]``, input, M6, 63.952, gradient, cluster ingress
   315, ``grad_data[24]``, input, M6, 63.824, gradient, cluster ingress
   316, ``grad_data[25]``, input, M4, 63.804, gradient, cluster ingress
   317, ``grad_data[26]``, input, M6, 63.696, gradient, cluster ingress
   318, ``grad_data[27]``, input, M4, 63.612, gradient, cluster ingress
   319, ``grad_data[28]``, input, M6, 63.504, gradient, cluster ingress
   320, ``grad_data[29]``, input, M4, 63.468, gradient, cluster ingress
   321, ``grad_data[30]``, input, M6, 63.376, gradient, cluster ingress
   322, ``grad_data[31]``, input, M4, 63.276, gradient, cluster ingress
   323, ``grad_data[32]``, input, M6, 63.248, gradient, cluster ingress
   324, ``grad_data[34]``, input, M6, 63.120, gradient, cluster ingress
   325, ``grad_data[33]``, input, M4, 63.084, gradient, cluster ingress
   326, ``grad_data[35]``, input, M4, 62.940, gradient, cluster ingress
   327, ``grad_data[36]``, input, M6, 62.928, gradient, cluster ingress
   328, ``grad_data[38]``, input, M6, 62.800, gradient, cluster ingress
   329, ``grad_data[37]``, input, M4, 62.748, gradient, cluster ingress
   330, ``grad_data[40]``, input, M6, 62.672, gradient, cluster ingress
   331, ``grad_data[39]``, input, M4, 62.604, gradient, cluster ingress
   332, ``grad_data[42]``, input, M6, 62.480, gradient, cluster ingress
   333, ``grad_data[41]``, input, M4, 62.412, gradient, cluster ingress
   334, ``grad_data[44]``, input, M6, 62.352, gradient, cluster ingress
   335, ``grad_data[46]``, input, M6, 62.224, gradient, cluster ingress
   336, ``grad_data[43]``, input, M4, 62.220, gradient, cluster ingress
   337, ``grad_data[48]``, input, M6, 62.096, gradient, cluster ingress
   338, ``grad_data[45]``, input, M4, 62.076, gradient, cluster ingress
   339, ``grad_data[50]``, input, M6, 61.904, gradient, cluster ingress
   340, ``grad_data[47]``, input, M4, 61.884, gradient, cluster ingress
   341, ``grad_data[52]``, input, M6, 61.776, gradient, cluster ingress
   342, ``grad_data[49]``, input, M4, 61.740, gradient, cluster ingress
   343, ``grad_data[54]``, input, M6, 61.648, gradient, cluster ingress
   344, ``grad_data[51]``, input, M4, 61.548, gradient, cluster ingress
   345, ``grad_data[56]``, input, M6, 61.456, gradient, cluster ingress
   346, ``grad_data[53]``, input, M4, 61.356, gradient, cluster ingress
   347, ``grad_data[58]``, input, M6, 61.328, gradient, cluster ingress
   348, ``grad_data[55]``, input, M4, 61.212, gradient, cluster ingress
   349, ``grad_data[60]``, input, M6, 61.200, gradient, cluster ingress
   350, ``grad_data[62]``, input, M6, 61.072, gradient, cluster ingress
   351, ``grad_data[57]``, input, M4, 61.020, gradient, cluster ingress
   352, ``grad_data[64]``, input, M6, 60.880, gradient, cluster ingress
   353, ``grad_data[59]``, input, M4, 60.876, gradient, cluster ingress
   354, ``grad_data[66]``, input, M6, 60.752, gradient, cluster ingress
   355, ``grad_data[61]``, input, M4, 60.684, gradient, cluster ingress
   356, ``grad_data[63]``, input, M4, 60.492, gradient, cluster ingress
   357, ``grad_data[65]``, input, M4, 60.348, gradient, cluster ingress
   358, ``grad_data[67]``, input, M4, 60.156, gradient, cluster ingress
   359, ``grad_data[69]``, input, M4, 60.012, gradient, cluster ingress
   360, ``grad_data[71]``, input, M4, 59.820, gradient, cluster ingress
   361, ``grad_data[68]``, input, M6, 59.728, gradient, cluster ingress
   362, ``grad_data[73]``, input, M4, 59.628, gradient, cluster ingress
   363, ``grad_data[70]``, input, M6, 59.536, gradient, cluster ingress
   364, ``grad_data[75]``, input, M4, 59.484, gradient, cluster ingress
   365, ``grad_data[72]``, input, M6, 59.408, gradient, cluster ingress
   366, ``grad_data[77]``, input, M4, 59.292, gradient, cluster ingress
   367, ``grad_data[74]``, input, M6, 59.280, gradient, cluster ingress
   368, ``grad_data[79]``, input, M4, 59.148, gradient, cluster ingress
   369, ``grad_data[76]``, input, M6, 59.088, gradient, cluster ingress
   370, ``grad_data[78]``, input, M6, 58.960, gradient, cluster ingress
   371, ``grad_data[81]``, input, M4, 58.956, gradient, cluster ingress
   372, ``grad_data[80]``, input, M6, 58.832, gradient, cluster ingress
   373, ``grad_data[83]``, input, M4, 58.764, gradient, cluster ingress
   374, ``grad_data[82]``, input, M6, 58.704, gradient, cluster ingress
   375, ``grad_data[85]``, input, M4, 58.620, gradient, cluster ingress
   376, ``grad_data[84]``, input, M6, 58.512, gradient, cluster ingress
   377, ``grad_data[87]``, input, M4, 58.428, gradient, cluster ingress
   378, ``grad_data[86]``, input, M6, 58.384, gradient, cluster ingress
   379, ``grad_data[89]``, input, M4, 58.284, gradient, cluster ingress
   380, ``grad_data[88]``, input, M6, 58.256, gradient, cluster ingress
   381, ``grad_data[91]``, input, M4, 58.092, gradient, cluster ingress
   382, ``grad_data[90]``, input, M6, 58.064, gradient, cluster ingress
   383, ``grad_data[92]``, input, M6, 57.936, gradient, cluster ingress
   384, ``grad_data[93]``, input, M4, 57.900, gradient, cluster ingress
   385, ``grad_data[94]``, input, M6, 57.808, gradient, cluster ingress
   386, ``grad_data[95]``, input, M4, 57.756, gradient, cluster ingress
   387, ``scan_in[16]``, input, M6, 57.680, test, cluster ingress
   388, ``scan_out[16]``, output, M4, 57.564, test, cluster ingress
   389, ``scan_in[17]``, input, M6, 57.488, test, cluster ingress
   390, ``scan_out[17]``, output, M4, 57.372, test, cluster ingress
   391, ``scan_in[18]``, input, M6, 57.360, test, cluster ingress
   392, ``scan_in[19]``, input, M6, 57.232, test, cluster ingress
   393, ``scan_out[18]``, output, M4, 57.228, test, cluster ingress
   394, ``scan_in[20]``, input, M6, 57.040, test, cluster ingress
   395, ``scan_out[19]``, output, M4, 57.036, test, cluster ingress
   396, ``scan_in[21]``, input, M6, 56.912, test, cluster ingress
   397, ``scan_out[20]``, output, M4, 56.892, test, cluster ingress
   398, ``scan_in[22]``, input, M6, 56.784, test, cluster ingress
   399, ``scan_out[21]``, output, M4, 56.700, test, cluster ingress
   400, ``scan_in[23]``, input, M6, 56.656, test, cluster ingress
   401, ``scan_out[22]``, output, M4, 56.508, test, cluster ingress
   402, ``scan_in[24]``, input, M6, 56.464, test, cluster ingress
   403, ``scan_out[23]``, output, M4, 56.364, test, cluster ingress
   404, ``scan_in[25]``, input, M6, 56.336, test, cluster ingress
   405, ``scan_in[26]``, input, M6, 56.208, test, cluster ingress
   406, ``scan_out[24]``, output, M4, 56.172, test, cluster ingress
   407, ``scan_out[25]``, output, M4, 56.028, test, cluster ingress
   408, ``scan_in[27]``, input, M6, 56.016, test, cluster ingress
   409, ``scan_in[28]``, input, M6, 55.888, test, cluster ingress
   410, ``scan_out[26]``, output, M4, 55.836, test, cluster ingress
   411, ``scan_in[29]``, input, M6, 55.760, test, cluster ingress
   412, ``scan_out[27]``, output, M4, 55.644, test, cluster ingress
   413, ``scan_in[30]``, input, M6, 55.632, test, cluster ingress
   414, ``scan_out[28]``, output, M4, 55.500, test, cluster ingress
   415, ``scan_in[31]``, input, M6, 55.440, test, cluster ingress
   416, ``scan_out[29]``, output, M4, 55.308, test, cluster ingress
   417, ``scan_out[30]``, output, M4, 55.164, test, cluster ingress
   418, ``scan_out[31]``, output, M4, 54.972, test, cluster ingress
   419, ``scan_out[48]``, output, M4, 54.780, test, cluster ingress
   420, ``scan_out[49]``, output, M4, 54.636, test, cluster ingress
   421, ``scan_out[50]``, output, M4, 54.444, test, cluster ingress
   422, ``scan_in[48]``, input, M6, 54.416, test, cluster ingress
   423, ``scan_out[51]``, output, M4, 54.300, test, cluster ingress
   424, ``scan_in[49]``, input, M6, 54.288, test, cluster ingress
   425, ``scan_out[52]``, output, M4, 54.108, test, cluster ingress
   426, ``scan_in[50]``, input, M6, 54.096, test, cluster ingress
   427, ``scan_in[51]``, input, M6, 53.968, test, cluster ingress
   428, ``scan_out[53]``, output, M4, 53.916, test, cluster ingress
   429, ``scan_in[52]``, input, M6, 53.840, test, cluster ingress
   430, ``scan_out[54]``, output, M4, 53.772, test, cluster ingress
   431, ``scan_in[53]``, input, M6, 53.712, test, cluster ingress
   432, ``scan_out[55]``, output, M4, 53.580, test, cluster ingress
   433, ``scan_in[54]``, input, M6, 53.520, test, cluster ingress
   434, ``scan_out[56]``, output, M4, 53.436, test, cluster ingress
   435, ``scan_in[55]``, input, M6, 53.392, test, cluster ingress
   436, ``scan_in[56]``, input, M6, 53.264, test, cluster ingress
   437, ``scan_out[57]``, output, M4, 53.244, test, cluster ingress
   438, ``scan_in[57]``, input, M6, 53.072, test, cluster ingress
   439, ``scan_out[58]``, output, M4, 53.052, test, cluster ingress
   440, ``scan_in[58]``, input, M6, 52.944, test, cluster ingress
   441, ``scan_out[59]``, output, M4, 52.908, test, cluster ingress
   442, ``scan_in[59]``, input, M6, 52.816, test, cluster ingress
   443, ``scan_out[60]``, output, M4, 52.716, test, cluster ingress
   444, ``scan_in[60]``, input, M6, 52.688, test, cluster ingress
   445, ``scan_out[61]``, output, M4, 52.572, test, cluster ingress
   446, ``scan_in[61]``, input, M6, 52.496, test, cluster ingress
   447, ``scan_out[62]``, output, M4, 52.380, test, cluster ingress
   448, ``scan_in[62]``, input, M6, 52.368, test, cluster ingress
   449, ``scan_in[63]``, input, M6, 52.240, test, cluster ingress
   450, ``scan_out[63]``, output, M4, 52.188, test, cluster ingress

East edge
---------

.. csv-table::
   :header: "Order", "Pin", "Direction", "Layer", "y (um)", "Interface", "Neighbour"
   :widths: 8, 22, 12, 8, 12, 24, 20

   0, ``drain_data[254]``, output, M6, 91.152, drain, drain receiver
   1, ``drain_data[255]``, output, M4, 91.116, drain, drain receiver
   2, ``drain_data[252]``, output, M6, 90.896, drain, drain receiver
   3, ``drain_data[253]``, output, M4, 90.828, drain, drain receiver
   4, ``drain_data[250]``, output, M6, 90.640, drain, drain receiver
   5, ``drain_data[251]``, output, M4, 90.540, drain, drain receiver
   6, ``drain_data[248]``, output, M6, 90.384, drain, drain receiver
   7, ``drain_data[249]``, output, M4, 90.252, drain, drain receiver
   8, ``drain_data[246]``, output, M6, 90.192, drain, drain receiver
   9, ``drain_data[247]``, output, M4, 89.964, drain, drain receiver
   10, ``drain_data[244]``, output, M6, 89.936, drain, drain receiver
   11, ``drain_data[242]``, output, M6, 89.680, drain, drain receiver
   12, ``drain_data[245]``, output, M4, 89.676, drain, drain receiver
   13, ``drain_data[240]``, output, M6, 89.424, drain, drain receiver
   14, ``drain_data[243]``, output, M4, 89.388, drain, drain receiver
   15, ``drain_data[238]``, output, M6, 89.232, drain, drain receiver
   16, ``drain_data[241]``, output, M4, 89.100, drain, drain receiver
   17, ``drain_data[236]``, output, M6, 88.976, drain, drain receiver
   18, ``drain_data[239]``, output, M4, 88.812, drain, drain receiver
   19, ``drain_data[234]``, output, M6, 88.720, drain, drain receiver
   20, ``drain_data[237]``, output, M4, 88.524, drain, drain receiver
   21, ``drain_data[232]``, output, M6, 88.464, drain, drain receiver
   22, ``drain_data[230]``, output, M6, 88.272, drain, drain receiver
   23, ``drain_data[235]``, output, M4, 88.236, drain, drain receiver
   24, ``drain_data[228]``, output, M6, 88.016, drain, drain receiver
   25, ``drain_data[233]``, output, M4, 87.948, drain, drain receiver
   26, ``drain_data[226]``, output, M6, 87.760, drain, drain receiver
   27, ``drain_data[231]``, output, M4, 87.660, drain, drain receiver
   28, ``drain_data[229]``, output, M4, 87.372, drain, drain receiver
   29, ``drain_data[227]``, output, M4, 87.084, drain, drain receiver
   30, ``drain_data[225]``, output, M4, 86.796, drain, drain receiver
   31, ``drain_data[224]``, output, M6, 86.608, drain, drain receiver
   32, ``drain_data[223]``, output, M4, 86.508, drain, drain receiver
   33, ``drain_data[222]``, output, M6, 86.352, drain, drain receiver
   34, ``drain_data[221]``, output, M4, 86.220, drain, drain receiver
   35, ``drain_data[220]``, output, M6, 86.160, drain, drain receiver
   36, ``drain_data[219]``, output, M4, 85.932, drain, drain receiver
   37, ``drain_data[218]``, output, M6, 85.904, drain, drain receiver
   38, ``drain_data[216]``, output, M6, 85.648, drain, drain receiver
   39, ``drain_data[217]``, output, M4, 85.644, drain, drain receiver
   40, ``drain_data[215]``, output, M4, 85.404, drain, drain receiver
   41, ``drain_data[214]``, output, M6, 85.392, drain, drain receiver
   42, ``drain_data[212]``, output, M6, 85.200, drain, drain receiver
   43, ``drain_data[213]``, output, M4, 85.116, drain, drain receiver
   44, ``drain_data[210]``, output, M6, 84.944, drain, drain receiver
   45, ``drain_data[211]``, output, M4, 84.828, drain, drain receiver
   46, ``drain_data[208]``, output, M6, 84.688, drain, drain receiver
   47, ``drain_data[209]``, output, M4, 84.540, drain, drain receiver
   48, ``drain_data[206]``, output, M6, 84.432, drain, drain receiver
   49, ``drain_data[207]``, output, M4, 84.252, drain, drain receiver
   50, ``drain_data[204]``, output, M6, 84.240, drain, drain receiver
   51, ``drain_data[202]``, output, M6, 83.984, drain, drain receiver
   52, ``drain_data[205]``, output, M4, 83.964, drain, drain receiver
   53, ``drain_data[200]``, output, M6, 83.728, drain, drain receiver
   54, ``drain_data[203]``, output, M4, 83.676, drain, drain receiver
   55, ``drain_data[198]``, output, M6, 83.472, drain, drain receiver
   56, ``drain_data[201]``, output, M4, 83.388, drain, drain receiver
   57, ``drain_data[196]``, output, M6, 83.280, drain, drain receiver
   58, ``drain_data[199]``, output, M4, 83.100, drain, drain receiver
   59, ``drain_data[194]``, output, M6, 83.024, drain, drain receiver
   60, ``drain_data[197]``, output, M4, 82.812, drain, drain receiver
   61, ``drain_data[192]``, output, M6, 82.768, drain, drain receiver
   62, ``drain_data[195]``, output, M4, 82.524, drain, drain receiver
   63, ``drain_data[190]``, output, M6, 82.512, drain, drain receiver
   64, ``drain_data[188]``, output, M6, 82.320, drain, drain receiver
   65, ``drain_data[193]``, output, M4, 82.236, drain, drain receiver
   66, ``drain_data[191]``, output, M4, 81.948, drain, drain receiver
   67, ``drain_data[189]``, output, M4, 81.660, drain, drain receiver
   68, ``drain_data[187]``, output, M4, 81.372, drain, drain receiver
   69, ``drain_data[186]``, output, M6, 81.232, drain, drain receiver
   70, ``drain_data[185]``, output, M4, 81.084, drain, drain receiver
   71, ``drain_data[184]``, output, M6, 80.976, drain, drain receiver
   72, ``drain_data[183]``, output, M4, 80.796, drain, drain receiver
   73, ``drain_data[182]``, output, M6, 80.720, drain, drain receiver
   74, ``drain_data[180]``, output, M6, 80.528, drain, drain receiver
   75, ``drain_data[181]``, output, M4, 80.508, drain, drain receiver
   76, ``drain_data[178]``, output, M6, 80.272, drain, drain receiver
   77, ``drain_data[179]``, output, M4, 80.220, drain, drain receiver
   78, ``drain_data[176]``, output, M6, 80.016, drain, drain receiver
   79, ``drain_data[177]``, output, M4, 79.980, drain, drain receiver
   80, ``drain_data[174]``, output, M6, 79.760, drain, drain receiver
   81, ``drain_data[175]``, output, M4, 79.692, drain, drain receiver
   82, ``drain_data[172]``, output, M6, 79.504, drain, drain receiver
   83, ``drain_data[173]``, output, M4, 79.404, drain, drain receiver
   84, ``drain_data[170]``, output, M6, 79.312, drain, drain receiver
   85, ``drain_data[171]``, output, M4, 79.116, drain, drain receiver
   86, ``drain_data[168]``, output, M6, 79.056, drain, drain receiver
   87, ``drain_data[169]``, output, M4, 78.828, drain, drain receiver
   88, ``drain_data[166]``, output, M6, 78.800, drain, drain receiver
   89, ``drain_data[164]``, output, M6, 78.544, drain, drain receiver
   90, ``drain_data[167]``, output, M4, 78.540, drain, drain receiver
   91, ``drain_data[162]``, output, M6, 78.352, drain, drain receiver
   92, ``drain_data[165]``, output, M4, 78.252, drain, drain receiver
   93, ``drain_data[160]``, output, M6, 78.096, drain, drain receiver
   94, ``drain_data[163]``, output, M4, 77.964, drain, drain receiver
   95, ``drain_data[158]``, output, M6, 77.840, drain, drain receiver
   96, ``drain_data[161]``, output, M4, 77.676, drain, drain receiver
   97, ``drain_data[156]``, output, M6, 77.584, drain, drain receiver
   98, ``drain_data[154]``, output, M6, 77.392, drain, drain receiver
   99, ``drain_data[159]``, output, M4, 77.388, drain, drain receiver
   100, ``drain_data[152]``, output, M6, 77.136, drain, drain receiver
   101, ``drain_data[157]``, output, M4, 77.100, drain, drain receiver
   102, ``drain_data[155]``, output, M4, 76.812, drain, drain receiver
   103, ``drain_data[153]``, output, M4, 76.524, drain, drain receiver
   104, ``drain_data[151]``, output, M4, 76.236, drain, drain receiver
   105, ``drain_data[150]``, output, M6, 75.984, drain, drain receiver
   106, ``drain_data[149]``, output, M4, 75.948, drain, drain receiver
   107, ``drain_data[148]``, output, M6, 75.728, drain, drain receiver
   108, ``drain_data[147]``, output, M4, 75.660, drain, drain receiver
   109, ``drain_data[146]``, output, M6, 75.536, drain, drain receiver
   110, ``drain_data[145]``, output, M4, 75.372, drain, drain receiver
   111, ``drain_data[144]``, output, M6, 75.280, drain, drain receiver
   112, ``drain_data[143]``, output, M4, 75.084, drain, drain receiver
   113, ``drain_data[142]``, output, M6, 75.024, drain, drain receiver
   114, ``drain_data[141]``, output, M4, 74.796, drain, drain receiver
   115, ``drain_data[140]``, output, M6, 74.768, drain, drain receiver
   116, ``drain_data[138]``, output, M6, 74.576, drain, drain receiver
   117, ``drain_data[139]``, output, M4, 74.508, drain, drain receiver
   118, ``drain_data[136]``, output, M6, 74.320, drain, drain receiver
   119, ``drain_data[137]``, output, M4, 74.268, drain, drain receiver
   120, ``drain_data[134]``, output, M6, 74.064, drain, drain receiver
   121, ``drain_data[135]``, output, M4, 73.980, drain, drain receiver
   122, ``drain_data[132]``, output, M6, 73.808, drain, drain receiver
   123, ``drain_data[133]``, output, M4, 73.692, drain, drain receiver
   124, ``drain_data[130]``, output, M6, 73.616, drain, drain receiver
   125, ``drain_data[131]``, output, M4, 73.404, drain, drain receiver
   126, ``drain_data[128]``, output, M6, 73.360, drain, drain receiver
   127, ``drain_data[129]``, output, M4, 73.116, drain, drain receiver
   128, ``drain_data[126]``, output, M6, 73.104, drain, drain receiver
   129, ``drain_data[124]``, output, M6, 72.848, drain, drain receiver
   130, ``drain_data[127]``, output, M4, 72.828, drain, drain receiver
   131, ``drain_data[122]``, output, M6, 72.656, drain, drain receiver
   132, ``drain_data[125]``, output, M4, 72.540, drain, drain receiver
   133, ``drain_data[120]``, output, M6, 72.400, drain, drain receiver
   134, ``drain_data[123]``, output, M4, 72.252, drain, drain receiver
   135, ``drain_data[118]``, output, M6, 72.144, drain, drain receiver
   136, ``drain_data[121]``, output, M4, 71.964, drain, drain receiver
   137, ``drain_data[116]``, output, M6, 71.888, drain, drain receiver
   138, ``drain_data[119]``, output, M4, 71.676, drain, drain receiver
   139, ``drain_data[114]``, output, M6, 71.632, drain, drain receiver
   140, ``drain_data[117]``, output, M4, 71.388, drain, drain receiver
   141, ``drain_data[115]``, output, M4, 71.100, drain, drain receiver
   142, ``drain_data[113]``, output, M4, 70.812, drain, drain receiver
   143, ``drain_data[112]``, output, M6, 70.544, drain, drain receiver
   144, ``drain_data[111]``, output, M4, 70.524, drain, drain receiver
   145, ``drain_data[110]``, output, M6, 70.288, drain, drain receiver
   146, ``drain_data[109]``, output, M4, 70.236, drain, drain receiver
   147, ``drain_data[108]``, output, M6, 70.032, drain, drain receiver
   148, ``drain_data[107]``, output, M4, 69.948, drain, drain receiver
   149, ``drain_data[106]``, output, M6, 69.776, drain, drain receiver
   150, ``drain_data[105]``, output, M4, 69.660, drain, drain receiver
   151, ``drain_data[104]``, output, M6, 69.584, drain, drain receiver
   152, ``drain_data[103]``, output, M4, 69.372, drain, drain receiver
   153, ``drain_data[102]``, output, M6, 69.328, drain, drain receiver
   154, ``drain_data[101]``, output, M4, 69.084, drain, drain receiver
   155, ``drain_data[100]``, output, M6, 69.072, drain, drain receiver
   156, ``drain_data[99]``, output, M4, 68.844, drain, drain receiver
   157, ``drain_data[98]``, output, M6, 68.816, drain, drain receiver
   158, ``drain_data[96]``, output, M6, 68.624, drain, drain receiver
   159, ``drain_data[97]``, output, M4, 68.556, drain, drain receiver
   160, ``drain_data[94]``, output, M6, 68.368, drain, drain receiver
   161, ``drain_data[95]``, output, M4, 68.268, drain, drain receiver
   162, ``drain_data[92]``, output, M6, 68.112, drain, drain receiver
   163, ``drain_data[93]``, output, M4, 67.980, drain, drain receiver
   164, ``drain_data[90]``, output, M6, 67.856, drain, drain receiver
   165, ``drain_data[91]``, output, M4, 67.692, drain, drain receiver
   166, ``drain_data[88]``, output, M6, 67.664, drain, drain receiver
   167, ``drain_data[86]``, output, M6, 67.408, drain, drain receiver
   168, ``drain_data[89]``, output, M4, 67.404, drain, drain receiver
   169, ``drain_data[84]``, output, M6, 67.152, drain, drain receiver
   170, ``drain_data[87]``, output, M4, 67.116, drain, drain receiver
   171, ``drain_data[82]``, output, M6, 66.896, drain, drain receiver
   172, ``drain_data[85]``, output, M4, 66.828, drain, drain receiver
   173, ``drain_data[80]``, output, M6, 66.704, drain, drain receiver
   174, ``drain_data[83]``, output, M4, 66.540, drain, drain receiver
   175, ``drain_data[78]``, output, M6, 66.448, drain, drain receiver
   176, ``drain_data[81]``, output, M4, 66.252, drain, drain receiver
   177, ``drain_data[76]``, output, M6, 66.192, drain, drain receiver
   178, ``drain_data[79]``, output, M4, 65.964, drain, drain receiver
   179, ``drain_data[77]``, output, M4, 65.676, drain, drain receiver
   180, ``drain_data[75]``, output, M4, 65.388, drain, drain receiver
   181, ``drain_data[74]``, output, M6, 65.104, drain, drain receiver
   182, ``drain_data[73]``, output, M4, 65.100, drain, drain receiver
   183, ``drain_data[72]``, output, M6, 64.912, drain, drain receiver
   184, ``drain_data[71]``, output, M4, 64.812, drain, drain receiver
   185, ``drain_data[70]``, output, M6, 64.656, drain, drain receiver
   186, ``drain_data[69]``, output, M4, 64.524, drain, drain receiver
   187, ``drain_data[68]``, output, M6, 64.400, drain, drain receiver
   188, ``drain_data[67]``, output, M4, 64.236, drain, drain receiver
   189, ``drain_data[66]``, output, M6, 64.144, drain, drain receiver
   190, ``drain_data[64]``, output, M6, 63.952, drain, drain receiver
   191, ``drain_data[65]``, output, M4, 63.948, drain, drain receiver
   192, ``drain_data[62]``, output, M6, 63.696, drain, drain receiver
   193, ``drain_data[63]``, output, M4, 63.660, drain, drain receiver
   194, ``drain_data[60]``, output, M6, 63.440, drain, drain receiver
   195, ``drain_data[61]``, output, M4, 63.372, drain, drain receiver
   196, ``drain_data[58]``, output, M6, 63.184, drain, drain receiver
   197, ``drain_data[59]``, output, M4, 63.132, drain, drain receiver
   198, ``drain_data[56]``, output, M6, 62.928, drain, drain receiver
   199, ``drain_data[57]``, output, M4, 62.844, drain, drain receiver
   200, ``drain_data[54]``, output, M6, 62.736, drain, drain receiver
   201, ``drain_data[55]``, output, M4, 62.556, drain, drain receiver
   202, ``drain_data[52]``, output, M6, 62.480, drain, drain receiver
   203, ``drain_data[53]``, output, M4, 62.268, drain, drain receiver
   204, ``drain_data[50]``, output, M6, 62.224, drain, drain receiver
   205, ``drain_data[51]``, output, M4, 61.980, drain, drain receiver
   206, ``drain_data[48]``, output, M6, 61.968, drain, drain receiver
   207, ``drain_data[46]``, output, M6, 61.776, drain, drain receiver
   208, ``drain_data[49]``, output, M4, 61.692, drain, drain receiver
   209, ``drain_data[44]``, output, M6, 61.520, drain, drain receiver
   210, ``drain_data[47]``, output, M4, 61.404, drain, drain receiver
   211, ``drain_data[42]``, output, M6, 61.264, drain, drain receiver
   212, ``drain_data[45]``, output, M4, 61.116, drain, drain receiver
   213, ``drain_data[40]``, output, M6, 61.008, drain, drain receiver
   214, ``drain_data[43]``, output, M4, 60.828, drain, drain receiver
   215, ``drain_data[38]``, output, M6, 60.816, drain, drain receiver
   216, ``drain_data[41]``, output, M4, 60.540, drain, drain receiver
   217, ``drain_data[39]``, output, M4, 60.252, drain, drain receiver
   218, ``drain_data[37]``, output, M4, 59.964, drain, drain receiver
   219, ``drain_data[35]``, output, M4, 59.676, drain, drain receiver
   220, ``drain_data[36]``, output, M6, 59.664, drain, drain receiver
   221, ``drain_data[34]``, output, M6, 59.408, drain, drain receiver
   222, ``drain_data[33]``, output, M4, 59.388, drain, drain receiver
   223, ``drain_data[32]``, output, M6, 59.152, drain, drain receiver
   224, ``drain_data[31]``, output, M4, 59.100, drain, drain receiver
   225, ``drain_data[30]``, output, M6, 58.960, drain, drain receiver
   226, ``drain_data[29]``, output, M4, 58.812, drain, drain receiver
   227, ``drain_data[28]``, output, M6, 58.704, drain, drain receiver
   228, ``drain_data[27]``, output, M4, 58.524, drain, drain receiver
   229, ``drain_data[26]``, output, M6, 58.448, drain, drain receiver
   230, ``drain_data[25]``, output, M4, 58.236, drain, drain receiver
   231, ``drain_data[24]``, output, M6, 58.192, drain, drain receiver
   232, ``drain_data[22]``, output, M6, 58.000, drain, drain receiver
   233, ``drain_data[23]``, output, M4, 57.948, drain, drain receiver
   234, ``drain_data[20]``, output, M6, 57.744, drain, drain receiver
   235, ``drain_data[21]``, output, M4, 57.708, drain, drain receiver
   236, ``drain_data[18]``, output, M6, 57.488, drain, drain receiver
   237, ``drain_data[19]``, output, M4, 57.420, drain, drain receiver
   238, ``drain_data[16]``, output, M6, 57.232, drain, drain receiver
   239, ``drain_data[17]``, output, M4, 57.132, drain, drain receiver
   240, ``drain_data[14]``, output, M6, 57.040, drain, drain receiver
   241, ``drain_data[15]``, output, M4, 56.844, drain, drain receiver
   242, ``drain_data[12]``, output, M6, 56.784, drain, drain receiver
   243, ``drain_data[13]``, output, M4, 56.556, drain, drain receiver
   244, ``drain_data[10]``, output, M6, 56.528, drain, drain receiver
   245, ``drain_data[8]``, output, M6, 56.272, drain, drain receiver
   246, ``drain_data[11]``, output, M4, 56.268, drain, drain receiver
   247, ``drain_data[6]``, output, M6, 56.016, drain, drain receiver
   248, ``drain_data[9]``, output, M4, 55.980, drain, drain receiver
   249, ``drain_data[4]``, output, M6, 55.824, drain, drain receiver
   250, ``drain_data[7]``, output, M4, 55.692, drain, drain receiver
   251, ``drain_data[2]``, output, M6, 55.568, drain, drain receiver
   252, ``drain_data[5]``, output, M4, 55.404, drain, drain receiver
   253, ``drain_data[3]``, output, M4, 55.116, drain, drain receiver
   254, ``drain_data[1]``, output, M4, 54.828, drain, drain receiver
   255, ``drain_tag[15]``, output, M4, 54.540, drain, drain receiver
   256, ``drain_data[0]``, output, M6, 54.416, drain, drain receiver
   257, ``drain_tag[13]``, output, M4, 54.252, drain, drain receiver
   258, ``drain_tag[14]``, output, M6, 54.160, drain, drain receiver
   259, ``drain_tag[12]``, output, M6, 53.968, drain, drain receiver
   260, ``drain_tag[11]``, output, M4, 53.964, drain, drain receiver
   261, ``drain_tag[10]``, output, M6, 53.712, drain, drain receiver
   262, ``drain_tag[9]``, output, M4, 53.676, drain, drain receiver
   263, ``drain_tag[8]``, output, M6, 53.456, drain, drain receiver
   264, ``drain_tag[7]``, output, M4, 53.388, drain, drain receiver
   265, ``drain_tag[6]``, output, M6, 53.200, drain, drain receiver
   266, ``drain_tag[5]``, output, M4, 53.100, drain, drain receiver
   267, ``drain_tag[4]``, output, M6, 53.008, drain, drain receiver
   268, ``drain_tag[3]``, output, M4, 52.812, drain, drain receiver
   269, ``drain_tag[2]``, output, M6, 52.752, drain, drain receiver
   270, ``drain_tag[1]``, output, M4, 52.524, drain, drain receiver
   271, ``drain_tag[0]``, output, M6, 52.496, drain, drain receiver
   272, ``drain_ready``, input, M6, 52.240, drain, drain receiver
   273, ``drain_valid``, output, M4, 52.236, drain, drain receiver
