Pin map
~~~~~~~

The die is 3020.16 x 1409.94 um, DIEAREA (0.00, 0.00) to (3020.16, 1409.94).

This map was written by flow/pin_map.py from finish.def.

The block has 415 signal pins: 92 on the north edge, 180 on the south edge and
143 on the west edge (120 AXI4-Lite, ``irq``, 4 clocks and resets, 18 test).
The supply pins ``VDD`` (TopMetal1) and ``VSS`` (TopMetal1) are not mapped
here. Positions are the centres of the pin shapes, in um. Pins are listed west
to east along the north and south edges and south to north along the west edge.
A link's pitch is the step between neighbouring pins across its span, including
any pins of other links that share the span.

.. list-table:: Links
   :header-rows: 1

   * - link
     - edge
     - pins
     - first
     - last
     - span (um)
     - pitch (um)
     - layers
     - shares its span with
   * - header
     - north
     - 66
     - ``hdr_valid``
     - ``hdr_data[63]``
     - 2112.48 to 2174.88
     - 0.96
     - Metal2, Metal4
     - none
   * - credit
     - north
     - 26
     - ``crd_valid``
     - ``crd_data[23]``
     - 2175.84 to 2199.84
     - 0.96
     - Metal2, Metal4
     - none
   * - DMA command
     - south
     - 130
     - ``dma_cmd_valid``
     - ``dma_cmd_data[127]``
     - 2091.36 to 2215.20
     - 0.96
     - Metal2, Metal4
     - none
   * - DMA completion
     - south
     - 50
     - ``dma_cpl_valid``
     - ``dma_cpl_data[47]``
     - 2216.16 to 2263.20
     - 0.96
     - Metal2, Metal4
     - none
   * - register AXI4-Lite
     - west
     - 121
     - ``axi_araddr[0]``
     - ``irq``
     - 585.90 to 790.86
     - 1.68
     - Metal3
     - ``clk_axi``, ``clk_core``
   * - clocks and resets
     - west
     - 4
     - ``clk_axi``
     - ``rst_core_n``
     - 787.50 to 794.22
     - 1.68
     - Metal3
     - ``irq``
   * - test
     - west
     - 18
     - ``scan_en``
     - ``test_mode``
     - 795.90 to 824.46
     - 1.68
     - Metal3
     - none

.. list-table:: Mouths
   :header-rows: 1

   * - edge
     - pins
     - from x (um)
     - to x (um)
     - width (um)
     - centre x (um)
   * - north
     - 92
     - 2112.48
     - 2199.84
     - 87.36
     - 2156.16
   * - south
     - 180
     - 2091.36
     - 2263.20
     - 171.84
     - 2177.28

Pins, in order along each edge:

=====================  =====  =======  =======  ======
pin                    edge    x (um)   y (um)  layer
=====================  =====  =======  =======  ======
``hdr_valid``          north  2112.48  1409.44  Metal2
``hdr_ready``          north  2113.44  1409.44  Metal4
``hdr_data[0]``        north  2114.40  1409.44  Metal2
``hdr_data[1]``        north  2115.36  1409.44  Metal4
``hdr_data[2]``        north  2116.32  1409.44  Metal2
``hdr_data[3]``        north  2117.28  1409.44  Metal4
``hdr_data[4]``        north  2118.24  1409.44  Metal2
``hdr_data[5]``        north  2119.20  1409.44  Metal4
``hdr_data[6]``        north  2120.16  1409.44  Metal2
``hdr_data[7]``        north  2121.12  1409.44  Metal4
``hdr_data[8]``        north  2122.08  1409.44  Metal2
``hdr_data[9]``        north  2123.04  1409.44  Metal4
``hdr_data[10]``       north  2124.00  1409.44  Metal2
``hdr_data[11]``       north  2124.96  1409.44  Metal4
``hdr_data[12]``       north  2125.92  1409.44  Metal2
``hdr_data[13]``       north  2126.88  1409.44  Metal4
``hdr_data[14]``       north  2127.84  1409.44  Metal2
``hdr_data[15]``       north  2128.80  1409.44  Metal4
``hdr_data[16]``       north  2129.76  1409.44  Metal2
``hdr_data[17]``       north  2130.72  1409.44  Metal4
``hdr_data[18]``       north  2131.68  1409.44  Metal2
``hdr_data[19]``       north  2132.64  1409.44  Metal4
``hdr_data[20]``       north  2133.60  1409.44  Metal2
``hdr_data[21]``       north  2134.56  1409.44  Metal4
``hdr_data[22]``       north  2135.52  1409.44  Metal2
``hdr_data[23]``       north  2136.48  1409.44  Metal4
``hdr_data[24]``       north  2137.44  1409.44  Metal2
``hdr_data[25]``       north  2138.40  1409.44  Metal4
``hdr_data[26]``       north  2139.36  1409.44  Metal2
``hdr_data[27]``       north  2140.32  1409.44  Metal4
``hdr_data[28]``       north  2141.28  1409.44  Metal2
``hdr_data[29]``       north  2142.24  1409.44  Metal4
``hdr_data[30]``       north  2143.20  1409.44  Metal2
``hdr_data[31]``       north  2144.16  1409.44  Metal4
``hdr_data[32]``       north  2145.12  1409.44  Metal2
``hdr_data[33]``       north  2146.08  1409.44  Metal4
``hdr_data[34]``       north  2147.04  1409.44  Metal2
``hdr_data[35]``       north  2148.00  1409.44  Metal4
``hdr_data[36]``       north  2148.96  1409.44  Metal2
``hdr_data[37]``       north  2149.92  1409.44  Metal4
``hdr_data[38]``       north  2150.88  1409.44  Metal2
``hdr_data[39]``       north  2151.84  1409.44  Metal4
``hdr_data[40]``       north  2152.80  1409.44  Metal2
``hdr_data[41]``       north  2153.76  1409.44  Metal4
``hdr_data[42]``       north  2154.72  1409.44  Metal2
``hdr_data[43]``       north  2155.68  1409.44  Metal4
``hdr_data[44]``       north  2156.64  1409.44  Metal2
``hdr_data[45]``       north  2157.60  1409.44  Metal4
``hdr_data[46]``       north  2158.56  1409.44  Metal2
``hdr_data[47]``       north  2159.52  1409.44  Metal4
``hdr_data[48]``       north  2160.48  1409.44  Metal2
``hdr_data[49]``       north  2161.44  1409.44  Metal4
``hdr_data[50]``       north  2162.40  1409.44  Metal2
``hdr_data[51]``       north  2163.36  1409.44  Metal4
``hdr_data[52]``       north  2164.32  1409.44  Metal2
``hdr_data[53]``       north  2165.28  1409.44  Metal4
``hdr_data[54]``       north  2166.24  1409.44  Metal2
``hdr_data[55]``       north  2167.20  1409.44  Metal4
``hdr_data[56]``       north  2168.16  1409.44  Metal2
``hdr_data[57]``       north  2169.12  1409.44  Metal4
``hdr_data[58]``       north  2170.08  1409.44  Metal2
``hdr_data[59]``       north  2171.04  1409.44  Metal4
``hdr_data[60]``       north  2172.00  1409.44  Metal2
``hdr_data[61]``       north  2172.96  1409.44  Metal4
``hdr_data[62]``       north  2173.92  1409.44  Metal2
``hdr_data[63]``       north  2174.88  1409.44  Metal4
``crd_valid``          north  2175.84  1409.44  Metal2
``crd_ready``          north  2176.80  1409.44  Metal4
``crd_data[0]``        north  2177.76  1409.44  Metal2
``crd_data[1]``        north  2178.72  1409.44  Metal4
``crd_data[2]``        north  2179.68  1409.44  Metal2
``crd_data[3]``        north  2180.64  1409.44  Metal4
``crd_data[4]``        north  2181.60  1409.44  Metal2
``crd_data[5]``        north  2182.56  1409.44  Metal4
``crd_data[6]``        north  2183.52  1409.44  Metal2
``crd_data[7]``        north  2184.48  1409.44  Metal4
``crd_data[8]``        north  2185.44  1409.44  Metal2
``crd_data[9]``        north  2186.40  1409.44  Metal4
``crd_data[10]``       north  2187.36  1409.44  Metal2
``crd_data[11]``       north  2188.32  1409.44  Metal4
``crd_data[12]``       north  2189.28  1409.44  Metal2
``crd_data[13]``       north  2190.24  1409.44  Metal4
``crd_data[14]``       north  2191.20  1409.44  Metal2
``crd_data[15]``       north  2192.16  1409.44  Metal4
``crd_data[16]``       north  2193.12  1409.44  Metal2
``crd_data[17]``       north  2194.08  1409.44  Metal4
``crd_data[18]``       north  2195.04  1409.44  Metal2
``crd_data[19]``       north  2196.00  1409.44  Metal4
``crd_data[20]``       north  2196.96  1409.44  Metal2
``crd_data[21]``       north  2197.92  1409.44  Metal4
``crd_data[22]``       north  2198.88  1409.44  Metal2
``crd_data[23]``       north  2199.84  1409.44  Metal4
``dma_cmd_valid``      south  2091.36     0.50  Metal2
``dma_cmd_ready``      south  2092.32     0.50  Metal4
``dma_cmd_data[0]``    south  2093.28     0.50  Metal2
``dma_cmd_data[1]``    south  2094.24     0.50  Metal4
``dma_cmd_data[2]``    south  2095.20     0.50  Metal2
``dma_cmd_data[3]``    south  2096.16     0.50  Metal4
``dma_cmd_data[4]``    south  2097.12     0.50  Metal2
``dma_cmd_data[5]``    south  2098.08     0.50  Metal4
``dma_cmd_data[6]``    south  2099.04     0.50  Metal2
``dma_cmd_data[7]``    south  2100.00     0.50  Metal4
``dma_cmd_data[8]``    south  2100.96     0.50  Metal2
``dma_cmd_data[9]``    south  2101.92     0.50  Metal4
``dma_cmd_data[10]``   south  2102.88     0.50  Metal2
``dma_cmd_data[11]``   south  2103.84     0.50  Metal4
``dma_cmd_data[12]``   south  2104.80     0.50  Metal2
``dma_cmd_data[13]``   south  2105.76     0.50  Metal4
``dma_cmd_data[14]``   south  2106.72     0.50  Metal2
``dma_cmd_data[15]``   south  2107.68     0.50  Metal4
``dma_cmd_data[16]``   south  2108.64     0.50  Metal2
``dma_cmd_data[17]``   south  2109.60     0.50  Metal4
``dma_cmd_data[18]``   south  2110.56     0.50  Metal2
``dma_cmd_data[19]``   south  2111.52     0.50  Metal4
``dma_cmd_data[20]``   south  2112.48     0.50  Metal2
``dma_cmd_data[21]``   south  2113.44     0.50  Metal4
``dma_cmd_data[22]``   south  2114.40     0.50  Metal2
``dma_cmd_data[23]``   south  2115.36     0.50  Metal4
``dma_cmd_data[24]``   south  2116.32     0.50  Metal2
``dma_cmd_data[25]``   south  2117.28     0.50  Metal4
``dma_cmd_data[26]``   south  2118.24     0.50  Metal2
``dma_cmd_data[27]``   south  2119.20     0.50  Metal4
``dma_cmd_data[28]``   south  2120.16     0.50  Metal2
``dma_cmd_data[29]``   south  2121.12     0.50  Metal4
``dma_cmd_data[30]``   south  2122.08     0.50  Metal2
``dma_cmd_data[31]``   south  2123.04     0.50  Metal4
``dma_cmd_data[32]``   south  2124.00     0.50  Metal2
``dma_cmd_data[33]``   south  2124.96     0.50  Metal4
``dma_cmd_data[34]``   south  2125.92     0.50  Metal2
``dma_cmd_data[35]``   south  2126.88     0.50  Metal4
``dma_cmd_data[36]``   south  2127.84     0.50  Metal2
``dma_cmd_data[37]``   south  2128.80     0.50  Metal4
``dma_cmd_data[38]``   south  2129.76     0.50  Metal2
``dma_cmd_data[39]``   south  2130.72     0.50  Metal4
``dma_cmd_data[40]``   south  2131.68     0.50  Metal2
``dma_cmd_data[41]``   south  2132.64     0.50  Metal4
``dma_cmd_data[42]``   south  2133.60     0.50  Metal2
``dma_cmd_data[43]``   south  2134.56     0.50  Metal4
``dma_cmd_data[44]``   south  2135.52     0.50  Metal2
``dma_cmd_data[45]``   south  2136.48     0.50  Metal4
``dma_cmd_data[46]``   south  2137.44     0.50  Metal2
``dma_cmd_data[47]``   south  2138.40     0.50  Metal4
``dma_cmd_data[48]``   south  2139.36     0.50  Metal2
``dma_cmd_data[49]``   south  2140.32     0.50  Metal4
``dma_cmd_data[50]``   south  2141.28     0.50  Metal2
``dma_cmd_data[51]``   south  2142.24     0.50  Metal4
``dma_cmd_data[52]``   south  2143.20     0.50  Metal2
``dma_cmd_data[53]``   south  2144.16     0.50  Metal4
``dma_cmd_data[54]``   south  2145.12     0.50  Metal2
``dma_cmd_data[55]``   south  2146.08     0.50  Metal4
``dma_cmd_data[56]``   south  2147.04     0.50  Metal2
``dma_cmd_data[57]``   south  2148.00     0.50  Metal4
``dma_cmd_data[58]``   south  2148.96     0.50  Metal2
``dma_cmd_data[59]``   south  2149.92     0.50  Metal4
``dma_cmd_data[60]``   south  2150.88     0.50  Metal2
``dma_cmd_data[61]``   south  2151.84     0.50  Metal4
``dma_cmd_data[62]``   south  2152.80     0.50  Metal2
``dma_cmd_data[63]``   south  2153.76     0.50  Metal4
``dma_cmd_data[64]``   south  2154.72     0.50  Metal2
``dma_cmd_data[65]``   south  2155.68     0.50  Metal4
``dma_cmd_data[66]``   south  2156.64     0.50  Metal2
``dma_cmd_data[67]``   south  2157.60     0.50  Metal4
``dma_cmd_data[68]``   south  2158.56     0.50  Metal2
``dma_cmd_data[69]``   south  2159.52     0.50  Metal4
``dma_cmd_data[70]``   south  2160.48     0.50  Metal2
``dma_cmd_data[71]``   south  2161.44     0.50  Metal4
``dma_cmd_data[72]``   south  2162.40     0.50  Metal2
``dma_cmd_data[73]``   south  2163.36     0.50  Metal4
``dma_cmd_data[74]``   south  2164.32     0.50  Metal2
``dma_cmd_data[75]``   south  2165.28     0.50  Metal4
``dma_cmd_data[76]``   south  2166.24     0.50  Metal2
``dma_cmd_data[77]``   south  2167.20     0.50  Metal4
``dma_cmd_data[78]``   south  2168.16     0.50  Metal2
``dma_cmd_data[79]``   south  2169.12     0.50  Metal4
``dma_cmd_data[80]``   south  2170.08     0.50  Metal2
``dma_cmd_data[81]``   south  2171.04     0.50  Metal4
``dma_cmd_data[82]``   south  2172.00     0.50  Metal2
``dma_cmd_data[83]``   south  2172.96     0.50  Metal4
``dma_cmd_data[84]``   south  2173.92     0.50  Metal2
``dma_cmd_data[85]``   south  2174.88     0.50  Metal4
``dma_cmd_data[86]``   south  2175.84     0.50  Metal2
``dma_cmd_data[87]``   south  2176.80     0.50  Metal4
``dma_cmd_data[88]``   south  2177.76     0.50  Metal2
``dma_cmd_data[89]``   south  2178.72     0.50  Metal4
``dma_cmd_data[90]``   south  2179.68     0.50  Metal2
``dma_cmd_data[91]``   south  2180.64     0.50  Metal4
``dma_cmd_data[92]``   south  2181.60     0.50  Metal2
``dma_cmd_data[93]``   south  2182.56     0.50  Metal4
``dma_cmd_data[94]``   south  2183.52     0.50  Metal2
``dma_cmd_data[95]``   south  2184.48     0.50  Metal4
``dma_cmd_data[96]``   south  2185.44     0.50  Metal2
``dma_cmd_data[97]``   south  2186.40     0.50  Metal4
``dma_cmd_data[98]``   south  2187.36     0.50  Metal2
``dma_cmd_data[99]``   south  2188.32     0.50  Metal4
``dma_cmd_data[100]``  south  2189.28     0.50  Metal2
``dma_cmd_data[101]``  south  2190.24     0.50  Metal4
``dma_cmd_data[102]``  south  2191.20     0.50  Metal2
``dma_cmd_data[103]``  south  2192.16     0.50  Metal4
``dma_cmd_data[104]``  south  2193.12     0.50  Metal2
``dma_cmd_data[105]``  south  2194.08     0.50  Metal4
``dma_cmd_data[106]``  south  2195.04     0.50  Metal2
``dma_cmd_data[107]``  south  2196.00     0.50  Metal4
``dma_cmd_data[108]``  south  2196.96     0.50  Metal2
``dma_cmd_data[109]``  south  2197.92     0.50  Metal4
``dma_cmd_data[110]``  south  2198.88     0.50  Metal2
``dma_cmd_data[111]``  south  2199.84     0.50  Metal4
``dma_cmd_data[112]``  south  2200.80     0.50  Metal2
``dma_cmd_data[113]``  south  2201.76     0.50  Metal4
``dma_cmd_data[114]``  south  2202.72     0.50  Metal2
``dma_cmd_data[115]``  south  2203.68     0.50  Metal4
``dma_cmd_data[116]``  south  2204.64     0.50  Metal2
``dma_cmd_data[117]``  south  2205.60     0.50  Metal4
``dma_cmd_data[118]``  south  2206.56     0.50  Metal2
``dma_cmd_data[119]``  south  2207.52     0.50  Metal4
``dma_cmd_data[120]``  south  2208.48     0.50  Metal2
``dma_cmd_data[121]``  south  2209.44     0.50  Metal4
``dma_cmd_data[122]``  south  2210.40     0.50  Metal2
``dma_cmd_data[123]``  south  2211.36     0.50  Metal4
``dma_cmd_data[124]``  south  2212.32     0.50  Metal2
``dma_cmd_data[125]``  south  2213.28     0.50  Metal4
``dma_cmd_data[126]``  south  2214.24     0.50  Metal2
``dma_cmd_data[127]``  south  2215.20     0.50  Metal4
``dma_cpl_valid``      south  2216.16     0.50  Metal2
``dma_cpl_ready``      south  2217.12     0.50  Metal4
``dma_cpl_data[0]``    south  2218.08     0.50  Metal2
``dma_cpl_data[1]``    south  2219.04     0.50  Metal4
``dma_cpl_data[2]``    south  2220.00     0.50  Metal2
``dma_cpl_data[3]``    south  2220.96     0.50  Metal4
``dma_cpl_data[4]``    south  2221.92     0.50  Metal2
``dma_cpl_data[5]``    south  2222.88     0.50  Metal4
``dma_cpl_data[6]``    south  2223.84     0.50  Metal2
``dma_cpl_data[7]``    south  2224.80     0.50  Metal4
``dma_cpl_data[8]``    south  2225.76     0.50  Metal2
``dma_cpl_data[9]``    south  2226.72     0.50  Metal4
``dma_cpl_data[10]``   south  2227.68     0.50  Metal2
``dma_cpl_data[11]``   south  2228.64     0.50  Metal4
``dma_cpl_data[12]``   south  2229.60     0.50  Metal2
``dma_cpl_data[13]``   south  2230.56     0.50  Metal4
``dma_cpl_data[14]``   south  2231.52     0.50  Metal2
``dma_cpl_data[15]``   south  2232.48     0.50  Metal4
``dma_cpl_data[16]``   south  2233.44     0.50  Metal2
``dma_cpl_data[17]``   south  2234.40     0.50  Metal4
``dma_cpl_data[18]``   south  2235.36     0.50  Metal2
``dma_cpl_data[19]``   south  2236.32     0.50  Metal4
``dma_cpl_data[20]``   south  2237.28     0.50  Metal2
``dma_cpl_data[21]``   south  2238.24     0.50  Metal4
``dma_cpl_data[22]``   south  2239.20     0.50  Metal2
``dma_cpl_data[23]``   south  2240.16     0.50  Metal4
``dma_cpl_data[24]``   south  2241.12     0.50  Metal2
``dma_cpl_data[25]``   south  2242.08     0.50  Metal4
``dma_cpl_data[26]``   south  2243.04     0.50  Metal2
``dma_cpl_data[27]``   south  2244.00     0.50  Metal4
``dma_cpl_data[28]``   south  2244.96     0.50  Metal2
``dma_cpl_data[29]``   south  2245.92     0.50  Metal4
``dma_cpl_data[30]``   south  2246.88     0.50  Metal2
``dma_cpl_data[31]``   south  2247.84     0.50  Metal4
``dma_cpl_data[32]``   south  2248.80     0.50  Metal2
``dma_cpl_data[33]``   south  2249.76     0.50  Metal4
``dma_cpl_data[34]``   south  2250.72     0.50  Metal2
``dma_cpl_data[35]``   south  2251.68     0.50  Metal4
``dma_cpl_data[36]``   south  2252.64     0.50  Metal2
``dma_cpl_data[37]``   south  2253.60     0.50  Metal4
``dma_cpl_data[38]``   south  2254.56     0.50  Metal2
``dma_cpl_data[39]``   south  2255.52     0.50  Metal4
``dma_cpl_data[40]``   south  2256.48     0.50  Metal2
``dma_cpl_data[41]``   south  2257.44     0.50  Metal4
``dma_cpl_data[42]``   south  2258.40     0.50  Metal2
``dma_cpl_data[43]``   south  2259.36     0.50  Metal4
``dma_cpl_data[44]``   south  2260.32     0.50  Metal2
``dma_cpl_data[45]``   south  2261.28     0.50  Metal4
``dma_cpl_data[46]``   south  2262.24     0.50  Metal2
``dma_cpl_data[47]``   south  2263.20     0.50  Metal4
``axi_araddr[0]``      west      0.50   585.90  Metal3
``axi_araddr[1]``      west      0.50   587.58  Metal3
``axi_araddr[2]``      west      0.50   589.26  Metal3
``axi_araddr[3]``      west      0.50   590.94  Metal3
``axi_araddr[4]``      west      0.50   592.62  Metal3
``axi_araddr[5]``      west      0.50   594.30  Metal3
``axi_araddr[6]``      west      0.50   595.98  Metal3
``axi_araddr[7]``      west      0.50   597.66  Metal3
``axi_araddr[8]``      west      0.50   599.34  Metal3
``axi_araddr[9]``      west      0.50   601.02  Metal3
``axi_araddr[10]``     west      0.50   602.70  Metal3
``axi_araddr[11]``     west      0.50   604.38  Metal3
``axi_araddr[12]``     west      0.50   606.06  Metal3
``axi_araddr[13]``     west      0.50   607.74  Metal3
``axi_araddr[14]``     west      0.50   609.42  Metal3
``axi_araddr[15]``     west      0.50   611.10  Metal3
``axi_arprot[0]``      west      0.50   612.78  Metal3
``axi_arprot[1]``      west      0.50   614.46  Metal3
``axi_arprot[2]``      west      0.50   616.14  Metal3
``axi_arready``        west      0.50   617.82  Metal3
``axi_arvalid``        west      0.50   619.50  Metal3
``axi_awaddr[0]``      west      0.50   621.18  Metal3
``axi_awaddr[1]``      west      0.50   622.86  Metal3
``axi_awaddr[2]``      west      0.50   624.54  Metal3
``axi_awaddr[3]``      west      0.50   626.22  Metal3
``axi_awaddr[4]``      west      0.50   627.90  Metal3
``axi_awaddr[5]``      west      0.50   629.58  Metal3
``axi_awaddr[6]``      west      0.50   631.26  Metal3
``axi_awaddr[7]``      west      0.50   632.94  Metal3
``axi_awaddr[8]``      west      0.50   634.62  Metal3
``axi_awaddr[9]``      west      0.50   636.30  Metal3
``axi_awaddr[10]``     west      0.50   637.98  Metal3
``axi_awaddr[11]``     west      0.50   639.66  Metal3
``axi_awaddr[12]``     west      0.50   641.34  Metal3
``axi_awaddr[13]``     west      0.50   643.02  Metal3
``axi_awaddr[14]``     west      0.50   644.70  Metal3
``axi_awaddr[15]``     west      0.50   646.38  Metal3
``axi_awprot[0]``      west      0.50   648.06  Metal3
``axi_awprot[1]``      west      0.50   649.74  Metal3
``axi_awprot[2]``      west      0.50   651.42  Metal3
``axi_awready``        west      0.50   653.10  Metal3
``axi_awvalid``        west      0.50   654.78  Metal3
``axi_bready``         west      0.50   656.46  Metal3
``axi_bresp[0]``       west      0.50   658.14  Metal3
``axi_bresp[1]``       west      0.50   659.82  Metal3
``axi_bvalid``         west      0.50   661.50  Metal3
``axi_rdata[0]``       west      0.50   663.18  Metal3
``axi_rdata[1]``       west      0.50   664.86  Metal3
``axi_rdata[2]``       west      0.50   666.54  Metal3
``axi_rdata[3]``       west      0.50   668.22  Metal3
``axi_rdata[4]``       west      0.50   669.90  Metal3
``axi_rdata[5]``       west      0.50   671.58  Metal3
``axi_rdata[6]``       west      0.50   673.26  Metal3
``axi_rdata[7]``       west      0.50   674.94  Metal3
``axi_rdata[8]``       west      0.50   676.62  Metal3
``axi_rdata[9]``       west      0.50   678.30  Metal3
``axi_rdata[10]``      west      0.50   679.98  Metal3
``axi_rdata[11]``      west      0.50   681.66  Metal3
``axi_rdata[12]``      west      0.50   683.34  Metal3
``axi_rdata[13]``      west      0.50   685.02  Metal3
``axi_rdata[14]``      west      0.50   686.70  Metal3
``axi_rdata[15]``      west      0.50   688.38  Metal3
``axi_rdata[16]``      west      0.50   690.06  Metal3
``axi_rdata[17]``      west      0.50   691.74  Metal3
``axi_rdata[18]``      west      0.50   693.42  Metal3
``axi_rdata[19]``      west      0.50   695.10  Metal3
``axi_rdata[20]``      west      0.50   696.78  Metal3
``axi_rdata[21]``      west      0.50   698.46  Metal3
``axi_rdata[22]``      west      0.50   700.14  Metal3
``axi_rdata[23]``      west      0.50   701.82  Metal3
``axi_rdata[24]``      west      0.50   703.50  Metal3
``axi_rdata[25]``      west      0.50   705.18  Metal3
``axi_rdata[26]``      west      0.50   706.86  Metal3
``axi_rdata[27]``      west      0.50   708.54  Metal3
``axi_rdata[28]``      west      0.50   710.22  Metal3
``axi_rdata[29]``      west      0.50   711.90  Metal3
``axi_rdata[30]``      west      0.50   713.58  Metal3
``axi_rdata[31]``      west      0.50   715.26  Metal3
``axi_rready``         west      0.50   716.94  Metal3
``axi_rresp[0]``       west      0.50   718.62  Metal3
``axi_rresp[1]``       west      0.50   720.30  Metal3
``axi_rvalid``         west      0.50   721.98  Metal3
``axi_wdata[0]``       west      0.50   723.66  Metal3
``axi_wdata[1]``       west      0.50   725.34  Metal3
``axi_wdata[2]``       west      0.50   727.02  Metal3
``axi_wdata[3]``       west      0.50   728.70  Metal3
``axi_wdata[4]``       west      0.50   730.38  Metal3
``axi_wdata[5]``       west      0.50   732.06  Metal3
``axi_wdata[6]``       west      0.50   733.74  Metal3
``axi_wdata[7]``       west      0.50   735.42  Metal3
``axi_wdata[8]``       west      0.50   737.10  Metal3
``axi_wdata[9]``       west      0.50   738.78  Metal3
``axi_wdata[10]``      west      0.50   740.46  Metal3
``axi_wdata[11]``      west      0.50   742.14  Metal3
``axi_wdata[12]``      west      0.50   743.82  Metal3
``axi_wdata[13]``      west      0.50   745.50  Metal3
``axi_wdata[14]``      west      0.50   747.18  Metal3
``axi_wdata[15]``      west      0.50   748.86  Metal3
``axi_wdata[16]``      west      0.50   750.54  Metal3
``axi_wdata[17]``      west      0.50   752.22  Metal3
``axi_wdata[18]``      west      0.50   753.90  Metal3
``axi_wdata[19]``      west      0.50   755.58  Metal3
``axi_wdata[20]``      west      0.50   757.26  Metal3
``axi_wdata[21]``      west      0.50   758.94  Metal3
``axi_wdata[22]``      west      0.50   760.62  Metal3
``axi_wdata[23]``      west      0.50   762.30  Metal3
``axi_wdata[24]``      west      0.50   763.98  Metal3
``axi_wdata[25]``      west      0.50   765.66  Metal3
``axi_wdata[26]``      west      0.50   767.34  Metal3
``axi_wdata[27]``      west      0.50   769.02  Metal3
``axi_wdata[28]``      west      0.50   770.70  Metal3
``axi_wdata[29]``      west      0.50   772.38  Metal3
``axi_wdata[30]``      west      0.50   774.06  Metal3
``axi_wdata[31]``      west      0.50   775.74  Metal3
``axi_wready``         west      0.50   777.42  Metal3
``axi_wstrb[0]``       west      0.50   779.10  Metal3
``axi_wstrb[1]``       west      0.50   780.78  Metal3
``axi_wstrb[2]``       west      0.50   782.46  Metal3
``axi_wstrb[3]``       west      0.50   784.14  Metal3
``axi_wvalid``         west      0.50   785.82  Metal3
``clk_axi``            west      0.50   787.50  Metal3
``clk_core``           west      0.50   789.18  Metal3
``irq``                west      0.50   790.86  Metal3
``rst_axi_n``          west      0.50   792.54  Metal3
``rst_core_n``         west      0.50   794.22  Metal3
``scan_en``            west      0.50   795.90  Metal3
``scan_in[0]``         west      0.50   797.58  Metal3
``scan_in[1]``         west      0.50   799.26  Metal3
``scan_in[2]``         west      0.50   800.94  Metal3
``scan_in[3]``         west      0.50   802.62  Metal3
``scan_in[4]``         west      0.50   804.30  Metal3
``scan_in[5]``         west      0.50   805.98  Metal3
``scan_in[6]``         west      0.50   807.66  Metal3
``scan_in[7]``         west      0.50   809.34  Metal3
``scan_out[0]``        west      0.50   811.02  Metal3
``scan_out[1]``        west      0.50   812.70  Metal3
``scan_out[2]``        west      0.50   814.38  Metal3
``scan_out[3]``        west      0.50   816.06  Metal3
``scan_out[4]``        west      0.50   817.74  Metal3
``scan_out[5]``        west      0.50   819.42  Metal3
``scan_out[6]``        west      0.50   821.10  Metal3
``scan_out[7]``        west      0.50   822.78  Metal3
``test_mode``          west      0.50   824.46  Metal3
=====================  =====  =======  =======  ======
