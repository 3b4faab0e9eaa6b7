# written by flow/handoff.tcl (make handoff) from the final layout
# port               direction edge   layer       x_um      y_um
  m_axi_arvalid      output    north  M5         3.996   139.278
  m_axi_arready      input     north  M5         4.572   139.278
  m_axi_araddr[0]    output    north  M5         5.196   139.278
  m_axi_araddr[1]    output    north  M5         5.772   139.278
  m_axi_araddr[2]    output    north  M5         6.396   139.278
  m_axi_araddr[3]    output    north  M5         6.972   139.278
  m_axi_araddr[4]    output    north  M5         7.548   139.278
  m_axi_araddr[5]    output    north  M5         8.172   139.278
  m_axi_araddr[6]    output    north  M5         8.748   139.278
  m_axi_araddr[7]    output    north  M5         9.372   139.278
  m_axi_araddr[8]    output    north  M5         9.948   139.278
  m_axi_araddr[9]    output    north  M5        10.524   139.278
  m_axi_araddr[10]   output    north  M5        11.148   139.278
  m_axi_araddr[11]   output    north  M5        11.724   139.278
  m_axi_araddr[12]   output    north  M5        12.300   139.278
  m_axi_araddr[13]   output    north  M5        12.924   139.278
  m_axi_araddr[14]   output    north  M5        13.500   139.278
  m_axi_araddr[15]   output    north  M5        14.124   139.278
  m_axi_araddr[16]   output    north  M5        14.700   139.278
  m_axi_araddr[17]   output    north  M5        15.276   139.278
  m_axi_araddr[18]   output    north  M5        15.900   139.278
  m_axi_araddr[19]   output    north  M5        16.476   139.278
  m_axi_araddr[20]   output    north  M5        17.100   139.278
  m_axi_araddr[21]   output    north  M5        17.676   139.278
  m_axi_araddr[22]   output    north  M5        18.252   139.278
  m_axi_araddr[23]   output    north  M5        18.876   139.278
  m_axi_araddr[24]   output    north  M5        19.452   139.278
  m_axi_araddr[25]   output    north  M5        20.028   139.278
  m_axi_araddr[26]   output    north  M5        20.652   139.278
  m_axi_araddr[27]   output    north  M5        21.228   139.278
  m_axi_araddr[28]   output    north  M5        21.852   139.278
  m_axi_araddr[29]   output    north  M5        22.428   139.278
  m_axi_araddr[30]   output    north  M5        23.004   139.278
  m_axi_araddr[31]   output    north  M5        23.628   139.278
  m_axi_arlen[0]     output    north  M5        24.204   139.278
  m_axi_arlen[1]     output    north  M5        24.828   139.278
  m_axi_arlen[2]     output    north  M5        25.404   139.278
  m_axi_arlen[3]     output    north  M5        25.980   139.278
  m_axi_arlen[4]     output    north  M5        26.604   139.278
  m_axi_arlen[5]     output    north  M5        27.180   139.278
  m_axi_arlen[6]     output    north  M5        27.756   139.278
  m_axi_arlen[7]     output    north  M5        28.380   139.278
  m_axi_arsize[0]    output    north  M5        28.956   139.278
  m_axi_arsize[1]    output    north  M5        29.580   139.278
  m_axi_arsize[2]    output    north  M5        30.156   139.278
  m_axi_arburst[0]   output    north  M5        30.732   139.278
  m_axi_arburst[1]   output    north  M5        31.356   139.278
  m_axi_arcache[0]   output    north  M5        31.932   139.278
  m_axi_arcache[1]   output    north  M5        32.556   139.278
  m_axi_arcache[2]   output    north  M5        33.132   139.278
  m_axi_arcache[3]   output    north  M5        33.708   139.278
  m_axi_arprot[0]    output    north  M5        34.332   139.278
  m_axi_arprot[1]    output    north  M5        34.908   139.278
  m_axi_arprot[2]    output    north  M5        35.484   139.278
  m_axi_rvalid       input     north  M5        38.124   139.278
  m_axi_rready       output    north  M5        38.700   139.278
  m_axi_rdata[0]     input     north  M5        39.276   139.278
  m_axi_rdata[1]     input     north  M5        39.900   139.278
  m_axi_rdata[2]     input     north  M5        40.476   139.278
  m_axi_rdata[3]     input     north  M5        41.052   139.278
  m_axi_rdata[4]     input     north  M5        41.676   139.278
  m_axi_rdata[5]     input     north  M5        42.252   139.278
  m_axi_rdata[6]     input     north  M5        42.876   139.278
  m_axi_rdata[7]     input     north  M5        43.452   139.278
  m_axi_rdata[8]     input     north  M5        44.028   139.278
  m_axi_rdata[9]     input     north  M5        44.652   139.278
  m_axi_rdata[10]    input     north  M5        45.228   139.278
  m_axi_rdata[11]    input     north  M5        45.852   139.278
  m_axi_rdata[12]    input     north  M5        46.428   139.278
  m_axi_rdata[13]    input     north  M5        47.004   139.278
  m_axi_rdata[14]    input     north  M5        47.628   139.278
  m_axi_rdata[15]    input     north  M5        48.204   139.278
  m_axi_rdata[16]    input     north  M5        48.780   139.278
  m_axi_rdata[17]    input     north  M5        49.404   139.278
  m_axi_rdata[18]    input     north  M5        49.980   139.278
  m_axi_rdata[19]    input     north  M5        50.604   139.278
  m_axi_rdata[20]    input     north  M5        51.180   139.278
  m_axi_rdata[21]    input     north  M5        51.756   139.278
  m_axi_rdata[22]    input     north  M5        52.380   139.278
  m_axi_rdata[23]    input     north  M5        52.956   139.278
  m_axi_rdata[24]    input     north  M5        53.580   139.278
  m_axi_rdata[25]    input     north  M5        54.156   139.278
  m_axi_rdata[26]    input     north  M5        54.732   139.278
  m_axi_rdata[27]    input     north  M5        55.356   139.278
  m_axi_rdata[28]    input     north  M5        55.932   139.278
  m_axi_rdata[29]    input     north  M5        56.508   139.278
  m_axi_rdata[30]    input     north  M5        57.132   139.278
  m_axi_rdata[31]    input     north  M5        57.708   139.278
  m_axi_rdata[32]    input     north  M5        58.332   139.278
  m_axi_rdata[33]    input     north  M5        58.908   139.278
  m_axi_rdata[34]    input     north  M5        59.484   139.278
  m_axi_rdata[35]    input     north  M5        60.108   139.278
  m_axi_rdata[36]    input     north  M5        60.684   139.278
  m_axi_rdata[37]    input     north  M5        61.260   139.278
  m_axi_rdata[38]    input     north  M5        61.884   139.278
  m_axi_rdata[39]    input     north  M5        62.460   139.278
  m_axi_rdata[40]    input     north  M5        63.084   139.278
  m_axi_rdata[41]    input     north  M5        63.660   139.278
  m_axi_rdata[42]    input     north  M5        64.236   139.278
  m_axi_rdata[43]    input     north  M5        64.860   139.278
  m_axi_rdata[44]    input     north  M5        65.436   139.278
  m_axi_rdata[45]    input     north  M5        66.060   139.278
  m_axi_rdata[46]    input     north  M5        66.636   139.278
  m_axi_rdata[47]    input     north  M5        67.212   139.278
  m_axi_rdata[48]    input     north  M5        67.836   139.278
  m_axi_rdata[49]    input     north  M5        68.412   139.278
  m_axi_rdata[50]    input     north  M5        68.988   139.278
  m_axi_rdata[51]    input     north  M5        69.612   139.278
  m_axi_rdata[52]    input     north  M5        70.188   139.278
  m_axi_rdata[53]    input     north  M5        70.812   139.278
  m_axi_rdata[54]    input     north  M5        71.388   139.278
  m_axi_rdata[55]    input     north  M5        71.964   139.278
  m_axi_rdata[56]    input     north  M5        72.588   139.278
  m_axi_rdata[57]    input     north  M5        73.164   139.278
  m_axi_rdata[58]    input     north  M5        73.788   139.278
  m_axi_rdata[59]    input     north  M5        74.364   139.278
  m_axi_rdata[60]    input     north  M5        74.940   139.278
  m_axi_rdata[61]    input     north  M5        75.564   139.278
  m_axi_rdata[62]    input     north  M5        76.140   139.278
  m_axi_rdata[63]    input     north  M5        76.716   139.278
  m_axi_rdata[64]    input     north  M5        77.340   139.278
  m_axi_rdata[65]    input     north  M5        77.916   139.278
  m_axi_rdata[66]    input     north  M5        78.540   139.278
  m_axi_rdata[67]    input     north  M5        79.116   139.278
  m_axi_rdata[68]    input     north  M5        79.692   139.278
  m_axi_rdata[69]    input     north  M5        80.316   139.278
  m_axi_rdata[70]    input     north  M5        80.892   139.278
  m_axi_rdata[71]    input     north  M5        81.516   139.278
  m_axi_rdata[72]    input     north  M5        82.092   139.278
  m_axi_rdata[73]    input     north  M5        82.668   139.278
  m_axi_rdata[74]    input     north  M5        83.292   139.278
  m_axi_rdata[75]    input     north  M5        83.868   139.278
  m_axi_rdata[76]    input     north  M5        84.444   139.278
  m_axi_rdata[77]    input     north  M5        85.068   139.278
  m_axi_rdata[78]    input     north  M5        85.644   139.278
  m_axi_rdata[79]    input     north  M5        86.268   139.278
  m_axi_rdata[80]    input     north  M5        86.844   139.278
  m_axi_rdata[81]    input     north  M5        87.420   139.278
  m_axi_rdata[82]    input     north  M5        88.044   139.278
  m_axi_rdata[83]    input     north  M5        88.620   139.278
  m_axi_rdata[84]    input     north  M5        89.244   139.278
  m_axi_rdata[85]    input     north  M5        89.820   139.278
  m_axi_rdata[86]    input     north  M5        90.396   139.278
  m_axi_rdata[87]    input     north  M5        91.020   139.278
  m_axi_rdata[88]    input     north  M5        91.596   139.278
  m_axi_rdata[89]    input     north  M5        92.172   139.278
  m_axi_rdata[90]    input     north  M5        92.796   139.278
  m_axi_rdata[91]    input     north  M5        93.372   139.278
  m_axi_rdata[92]    input     north  M5        93.996   139.278
  m_axi_rdata[93]    input     north  M5        94.572   139.278
  m_axi_rdata[94]    input     north  M5        95.148   139.278
  m_axi_rdata[95]    input     north  M5        95.772   139.278
  m_axi_rdata[96]    input     north  M5        96.348   139.278
  m_axi_rdata[97]    input     north  M5        96.972   139.278
  m_axi_rdata[98]    input     north  M5        97.548   139.278
  m_axi_rdata[99]    input     north  M5        98.124   139.278
  m_axi_rdata[100]   input     north  M5        98.748   139.278
  m_axi_rdata[101]   input     north  M5        99.324   139.278
  m_axi_rdata[102]   input     north  M5        99.900   139.278
  m_axi_rdata[103]   input     north  M5       100.524   139.278
  m_axi_rdata[104]   input     north  M5       101.100   139.278
  m_axi_rdata[105]   input     north  M5       101.724   139.278
  m_axi_rdata[106]   input     north  M5       102.300   139.278
  m_axi_rdata[107]   input     north  M5       102.876   139.278
  m_axi_rdata[108]   input     north  M5       103.500   139.278
  m_axi_rdata[109]   input     north  M5       104.076   139.278
  m_axi_rdata[110]   input     north  M5       104.700   139.278
  m_axi_rdata[111]   input     north  M5       105.276   139.278
  m_axi_rdata[112]   input     north  M5       105.852   139.278
  m_axi_rdata[113]   input     north  M5       106.476   139.278
  m_axi_rdata[114]   input     north  M5       107.052   139.278
  m_axi_rdata[115]   input     north  M5       107.628   139.278
  m_axi_rdata[116]   input     north  M5       108.252   139.278
  m_axi_rdata[117]   input     north  M5       108.828   139.278
  m_axi_rdata[118]   input     north  M5       109.452   139.278
  m_axi_rdata[119]   input     north  M5       110.028   139.278
  m_axi_rdata[120]   input     north  M5       110.604   139.278
  m_axi_rdata[121]   input     north  M5       111.228   139.278
  m_axi_rdata[122]   input     north  M5       111.804   139.278
  m_axi_rdata[123]   input     north  M5       112.428   139.278
  m_axi_rdata[124]   input     north  M5       113.004   139.278
  m_axi_rdata[125]   input     north  M5       113.580   139.278
  m_axi_rdata[126]   input     north  M5       114.204   139.278
  m_axi_rdata[127]   input     north  M5       114.780   139.278
  m_axi_rresp[0]     input     north  M5       115.356   139.278
  m_axi_rresp[1]     input     north  M5       115.980   139.278
  m_axi_rlast        input     north  M5       116.556   139.278
  cmd_valid          input     north  M5       119.148   139.278
  cmd_ready          output    north  M5       119.772   139.278
  cmd_data[0]        input     north  M5       120.348   139.278
  cmd_data[1]        input     north  M5       120.924   139.278
  cmd_data[2]        input     north  M5       121.548   139.278
  cmd_data[3]        input     north  M5       122.124   139.278
  cmd_data[4]        input     north  M5       122.748   139.278
  cmd_data[5]        input     north  M5       123.324   139.278
  cmd_data[6]        input     north  M5       123.900   139.278
  cmd_data[7]        input     north  M5       124.524   139.278
  cmd_data[8]        input     north  M5       125.100   139.278
  cmd_data[9]        input     north  M5       125.724   139.278
  cmd_data[10]       input     north  M5       126.300   139.278
  cmd_data[11]       input     north  M5       126.876   139.278
  cmd_data[12]       input     north  M5       127.500   139.278
  cmd_data[13]       input     north  M5       128.076   139.278
  cmd_data[14]       input     north  M5       128.652   139.278
  cmd_data[15]       input     north  M5       129.276   139.278
  cmd_data[16]       input     north  M5       129.852   139.278
  cmd_data[17]       input     north  M5       130.476   139.278
  cmd_data[18]       input     north  M5       131.052   139.278
  cmd_data[19]       input     north  M5       131.628   139.278
  cmd_data[20]       input     north  M5       132.252   139.278
  cmd_data[21]       input     north  M5       132.828   139.278
  cmd_data[22]       input     north  M5       133.452   139.278
  cmd_data[23]       input     north  M5       134.028   139.278
  cmd_data[24]       input     north  M5       134.604   139.278
  cmd_data[25]       input     north  M5       135.228   139.278
  cmd_data[26]       input     north  M5       135.804   139.278
  cmd_data[27]       input     north  M5       136.380   139.278
  cmd_data[28]       input     north  M5       137.004   139.278
  cmd_data[29]       input     north  M5       137.580   139.278
  cmd_data[30]       input     north  M5       138.204   139.278
  cmd_data[31]       input     north  M5       138.780   139.278
  cmd_data[32]       input     north  M5       139.356   139.278
  cmd_data[33]       input     north  M5       139.980   139.278
  cmd_data[34]       input     north  M5       140.556   139.278
  cmd_data[35]       input     north  M5       141.180   139.278
  cmd_data[36]       input     north  M5       141.756   139.278
  cmd_data[37]       input     north  M5       142.332   139.278
  cmd_data[38]       input     north  M5       142.956   139.278
  cmd_data[39]       input     north  M5       143.532   139.278
  cmd_data[40]       input     north  M5       144.108   139.278
  cmd_data[41]       input     north  M5       144.732   139.278
  cmd_data[42]       input     north  M5       145.308   139.278
  cmd_data[43]       input     north  M5       145.932   139.278
  cmd_data[44]       input     north  M5       146.508   139.278
  cmd_data[45]       input     north  M5       147.084   139.278
  cmd_data[46]       input     north  M5       147.708   139.278
  cmd_data[47]       input     north  M5       148.284   139.278
  cmd_data[48]       input     north  M5       148.908   139.278
  cmd_data[49]       input     north  M5       149.484   139.278
  cmd_data[50]       input     north  M5       150.060   139.278
  cmd_data[51]       input     north  M5       150.684   139.278
  cmd_data[52]       input     north  M5       151.260   139.278
  cmd_data[53]       input     north  M5       151.836   139.278
  cmd_data[54]       input     north  M5       152.460   139.278
  cmd_data[55]       input     north  M5       153.036   139.278
  cmd_data[56]       input     north  M5       153.660   139.278
  cmd_data[57]       input     north  M5       154.236   139.278
  cmd_data[58]       input     north  M5       154.812   139.278
  cmd_data[59]       input     north  M5       155.436   139.278
  cmd_data[60]       input     north  M5       156.012   139.278
  cmd_data[61]       input     north  M5       156.636   139.278
  cmd_data[62]       input     north  M5       157.212   139.278
  cmd_data[63]       input     north  M5       157.788   139.278
  cmd_data[64]       input     north  M5       158.412   139.278
  cmd_data[65]       input     north  M5       158.988   139.278
  cmd_data[66]       input     north  M5       159.564   139.278
  cmd_data[67]       input     north  M5       160.188   139.278
  cmd_data[68]       input     north  M5       160.764   139.278
  cmd_data[69]       input     north  M5       161.388   139.278
  cmd_data[70]       input     north  M5       161.964   139.278
  cmd_data[71]       input     north  M5       162.540   139.278
  pred_valid         output    north  M5       165.132   139.278
  pred_ready         input     north  M5       165.756   139.278
  pred_data[0]       output    north  M5       166.332   139.278
  pred_data[1]       output    north  M5       166.956   139.278
  pred_data[2]       output    north  M5       167.532   139.278
  pred_data[3]       output    north  M5       168.108   139.278
  pred_data[4]       output    north  M5       168.732   139.278
  pred_data[5]       output    north  M5       169.308   139.278
  pred_data[6]       output    north  M5       169.884   139.278
  pred_data[7]       output    north  M5       170.508   139.278
  pred_data[8]       output    north  M5       171.084   139.278
  pred_data[9]       output    north  M5       171.708   139.278
  pred_data[10]      output    north  M5       172.284   139.278
  pred_data[11]      output    north  M5       172.860   139.278
  pred_data[12]      output    north  M5       173.484   139.278
  pred_data[13]      output    north  M5       174.060   139.278
  pred_data[14]      output    north  M5       174.684   139.278
  pred_data[15]      output    north  M5       175.260   139.278
  pred_data[16]      output    north  M5       175.836   139.278
  pred_data[17]      output    north  M5       176.460   139.278
  pred_data[18]      output    north  M5       177.036   139.278
  pred_data[19]      output    north  M5       177.612   139.278
  pred_data[20]      output    north  M5       178.236   139.278
  pred_data[21]      output    north  M5       178.812   139.278
  pred_data[22]      output    north  M5       179.436   139.278
  pred_data[23]      output    north  M5       180.012   139.278
  pred_data[24]      output    north  M5       180.588   139.278
  pred_data[25]      output    north  M5       181.212   139.278
  pred_data[26]      output    north  M5       181.788   139.278
  pred_data[27]      output    north  M5       182.412   139.278
  pred_data[28]      output    north  M5       182.988   139.278
  pred_data[29]      output    north  M5       183.564   139.278
  pred_data[30]      output    north  M5       184.188   139.278
  pred_data[31]      output    north  M5       184.764   139.278
  pred_data[32]      output    north  M5       185.340   139.278
  pred_data[33]      output    north  M5       185.964   139.278
  pred_data[34]      output    north  M5       186.540   139.278
  pred_data[35]      output    north  M5       187.164   139.278
  pred_data[36]      output    north  M5       187.740   139.278
  pred_data[37]      output    north  M5       188.316   139.278
  pred_data[38]      output    north  M5       188.940   139.278
  pred_data[39]      output    north  M5       189.516   139.278
  pred_data[40]      output    north  M5       190.140   139.278
  pred_data[41]      output    north  M5       190.716   139.278
  pred_data[42]      output    north  M5       191.292   139.278
  pred_data[43]      output    north  M5       191.916   139.278
  pred_data[44]      output    north  M5       192.492   139.278
  pred_data[45]      output    north  M5       193.068   139.278
  pred_data[46]      output    north  M5       193.692   139.278
  pred_data[47]      output    north  M5       194.268   139.278
  pred_data[48]      output    north  M5       194.892   139.278
  pred_data[49]      output    north  M5       195.468   139.278
  pred_data[50]      output    north  M5       196.044   139.278
  pred_data[51]      output    north  M5       196.668   139.278
  pred_data[52]      output    north  M5       197.244   139.278
  pred_data[53]      output    north  M5       197.868   139.278
  pred_data[54]      output    north  M5       198.444   139.278
  pred_data[55]      output    north  M5       199.020   139.278
  pred_data[56]      output    north  M5       199.644   139.278
  pred_data[57]      output    north  M5       200.220   139.278
  pred_data[58]      output    north  M5       200.796   139.278
  pred_data[59]      output    north  M5       201.420   139.278
  pred_data[60]      output    north  M5       201.996   139.278
  pred_data[61]      output    north  M5       202.620   139.278
  pred_data[62]      output    north  M5       203.196   139.278
  pred_data[63]      output    north  M5       203.772   139.278
  pred_last          output    north  M5       204.396   139.278
  pred_tag           output    north  M5       204.972   139.278
  s_axil_awvalid     input     west   M4         0.042   135.324
  s_axil_awready     output    west   M4         0.042   134.556
  s_axil_awaddr[0]   input     west   M4         0.042   133.836
  s_axil_awaddr[1]   input     west   M4         0.042   133.068
  s_axil_awaddr[2]   input     west   M4         0.042   132.348
  s_axil_awaddr[3]   input     west   M4         0.042   131.580
  s_axil_awaddr[4]   input     west   M4         0.042   130.860
  s_axil_awaddr[5]   input     west   M4         0.042   130.092
  s_axil_awaddr[6]   input     west   M4         0.042   129.324
  s_axil_awaddr[7]   input     west   M4         0.042   128.604
  s_axil_awaddr[8]   input     west   M4         0.042   127.836
  s_axil_awaddr[9]   input     west   M4         0.042   127.116
  s_axil_awaddr[10]  input     west   M4         0.042   126.348
  s_axil_awaddr[11]  input     west   M4         0.042   125.628
  s_axil_wvalid      input     west   M4         0.042   124.860
  s_axil_wready      output    west   M4         0.042   124.140
  s_axil_wdata[0]    input     west   M4         0.042   123.372
  s_axil_wdata[1]    input     west   M4         0.042   122.604
  s_axil_wdata[2]    input     west   M4         0.042   121.884
  s_axil_wdata[3]    input     west   M4         0.042   121.116
  s_axil_wdata[4]    input     west   M4         0.042   120.396
  s_axil_wdata[5]    input     west   M4         0.042   119.628
  s_axil_wdata[6]    input     west   M4         0.042   118.908
  s_axil_wdata[7]    input     west   M4         0.042   118.140
  s_axil_wdata[8]    input     west   M4         0.042   117.420
  s_axil_wdata[9]    input     west   M4         0.042   116.652
  s_axil_wdata[10]   input     west   M4         0.042   115.884
  s_axil_wdata[11]   input     west   M4         0.042   115.164
  s_axil_wdata[12]   input     west   M4         0.042   114.396
  s_axil_wdata[13]   input     west   M4         0.042   113.676
  s_axil_wdata[14]   input     west   M4         0.042   112.908
  s_axil_wdata[15]   input     west   M4         0.042   112.188
  s_axil_wdata[16]   input     west   M4         0.042   111.420
  s_axil_wdata[17]   input     west   M4         0.042   110.700
  s_axil_wdata[18]   input     west   M4         0.042   109.932
  s_axil_wdata[19]   input     west   M4         0.042   109.164
  s_axil_wdata[20]   input     west   M4         0.042   108.444
  s_axil_wdata[21]   input     west   M4         0.042   107.676
  s_axil_wdata[22]   input     west   M4         0.042   106.956
  s_axil_wdata[23]   input     west   M4         0.042   106.188
  s_axil_wdata[24]   input     west   M4         0.042   105.468
  s_axil_wdata[25]   input     west   M4         0.042   104.700
  s_axil_wdata[26]   input     west   M4         0.042   103.980
  s_axil_wdata[27]   input     west   M4         0.042   103.212
  s_axil_wdata[28]   input     west   M4         0.042   102.444
  s_axil_wdata[29]   input     west   M4         0.042   101.724
  s_axil_wdata[30]   input     west   M4         0.042   100.956
  s_axil_wdata[31]   input     west   M4         0.042   100.236
  s_axil_wstrb[0]    input     west   M4         0.042    99.468
  s_axil_wstrb[1]    input     west   M4         0.042    98.748
  s_axil_wstrb[2]    input     west   M4         0.042    97.980
  s_axil_wstrb[3]    input     west   M4         0.042    97.260
  s_axil_bvalid      output    west   M4         0.042    96.492
  s_axil_bready      input     west   M4         0.042    95.724
  s_axil_bresp[0]    output    west   M4         0.042    95.004
  s_axil_bresp[1]    output    west   M4         0.042    94.236
  s_axil_arvalid     input     west   M4         0.042    93.516
  s_axil_arready     output    west   M4         0.042    92.748
  s_axil_araddr[0]   input     west   M4         0.042    92.028
  s_axil_araddr[1]   input     west   M4         0.042    91.260
  s_axil_araddr[2]   input     west   M4         0.042    90.540
  s_axil_araddr[3]   input     west   M4         0.042    89.772
  s_axil_araddr[4]   input     west   M4         0.042    89.004
  s_axil_araddr[5]   input     west   M4         0.042    88.284
  s_axil_araddr[6]   input     west   M4         0.042    87.516
  s_axil_araddr[7]   input     west   M4         0.042    86.796
  s_axil_araddr[8]   input     west   M4         0.042    86.028
  s_axil_araddr[9]   input     west   M4         0.042    85.308
  s_axil_araddr[10]  input     west   M4         0.042    84.540
  s_axil_araddr[11]  input     west   M4         0.042    83.820
  s_axil_rvalid      output    west   M4         0.042    83.052
  s_axil_rready      input     west   M4         0.042    82.284
  s_axil_rdata[0]    output    west   M4         0.042    81.564
  s_axil_rdata[1]    output    west   M4         0.042    80.796
  s_axil_rdata[2]    output    west   M4         0.042    80.076
  s_axil_rdata[3]    output    west   M4         0.042    79.308
  s_axil_rdata[4]    output    west   M4         0.042    78.588
  s_axil_rdata[5]    output    west   M4         0.042    77.820
  s_axil_rdata[6]    output    west   M4         0.042    77.100
  s_axil_rdata[7]    output    west   M4         0.042    76.332
  s_axil_rdata[8]    output    west   M4         0.042    75.564
  s_axil_rdata[9]    output    west   M4         0.042    74.844
  s_axil_rdata[10]   output    west   M4         0.042    74.076
  s_axil_rdata[11]   output    west   M4         0.042    73.356
  s_axil_rdata[12]   output    west   M4         0.042    72.588
  s_axil_rdata[13]   output    west   M4         0.042    71.868
  s_axil_rdata[14]   output    west   M4         0.042    71.100
  s_axil_rdata[15]   output    west   M4         0.042    70.380
  s_axil_rdata[16]   output    west   M4         0.042    69.612
  s_axil_rdata[17]   output    west   M4         0.042    68.844
  s_axil_rdata[18]   output    west   M4         0.042    68.124
  s_axil_rdata[19]   output    west   M4         0.042    67.356
  s_axil_rdata[20]   output    west   M4         0.042    66.636
  s_axil_rdata[21]   output    west   M4         0.042    65.868
  s_axil_rdata[22]   output    west   M4         0.042    65.148
  s_axil_rdata[23]   output    west   M4         0.042    64.380
  s_axil_rdata[24]   output    west   M4         0.042    63.660
  s_axil_rdata[25]   output    west   M4         0.042    62.892
  s_axil_rdata[26]   output    west   M4         0.042    62.124
  s_axil_rdata[27]   output    west   M4         0.042    61.404
  s_axil_rdata[28]   output    west   M4         0.042    60.636
  s_axil_rdata[29]   output    west   M4         0.042    59.916
  s_axil_rdata[30]   output    west   M4         0.042    59.148
  s_axil_rdata[31]   output    west   M4         0.042    58.428
  s_axil_rresp[0]    output    west   M4         0.042    57.660
  s_axil_rresp[1]    output    west   M4         0.042    56.940
  clk_core           input     west   M4         0.042    54.156
  clk_cfg            input     west   M4         0.042    53.436
  rst_core_n         input     west   M4         0.042    50.700
  rst_cfg_n          input     west   M4         0.042    49.932
  scan_en            input     west   M4         0.042    47.196
  scan_in[0]         input     west   M4         0.042    46.428
  scan_in[1]         input     west   M4         0.042    45.708
  scan_in[2]         input     west   M4         0.042    44.940
  scan_in[3]         input     west   M4         0.042    44.220
  scan_in[4]         input     west   M4         0.042    43.452
  scan_in[5]         input     west   M4         0.042    42.684
  scan_in[6]         input     west   M4         0.042    41.964
  scan_in[7]         input     west   M4         0.042    41.196
  scan_out[0]        output    west   M4         0.042    40.476
  scan_out[1]        output    west   M4         0.042    39.708
  scan_out[2]        output    west   M4         0.042    38.988
  scan_out[3]        output    west   M4         0.042    38.220
  scan_out[4]        output    west   M4         0.042    37.500
  scan_out[5]        output    west   M4         0.042    36.732
  scan_out[6]        output    west   M4         0.042    35.964
  scan_out[7]        output    west   M4         0.042    35.244
