Sumo-Topaz pinout
=================

This page is generated from the final layout's DEF by ``make check-pinout``.

The 4,970 x 3,597 um die holds 65 pads: 9 on the north side, 15 on the west, 26
on the east and 15 on the south. They are numbered counter-clockwise, seen from
above, from the north end of the west side. Each position is the centre of the
pad's 70 x 70 um bond pad on TopMetal2, measured from the lower-left corner of
the die. The direction and drive are those of the pad cell, and a supply pad is
named by its net.

===  ================  =====  ========  ========  =======================  =========  =====
Pad  Name              Side   X (um)    Y (um)    Cell                     Direction  Drive
===  ================  =====  ========  ========  =======================  =========  =====
1    ``VDD``           west   105.000   3178.000  ``sg13g2_IOPadVdd``      supply     -
2    ``IOVSS``         west   105.000   2981.000  ``sg13g2_IOPadIOVss``    supply     -
3    ``rx_data[7]``    west   105.000   2784.000  ``sg13g2_IOPadIn``       in         -
4    ``rx_data[6]``    west   105.000   2587.000  ``sg13g2_IOPadIn``       in         -
5    ``rx_data[5]``    west   105.000   2390.000  ``sg13g2_IOPadIn``       in         -
6    ``rx_data[4]``    west   105.000   2193.000  ``sg13g2_IOPadIn``       in         -
7    ``rx_clk``        west   105.000   1996.000  ``sg13g2_IOPadIn``       in         -
8    ``rx_data[3]``    west   105.000   1798.000  ``sg13g2_IOPadIn``       in         -
9    ``rx_data[2]``    west   105.000   1601.000  ``sg13g2_IOPadIn``       in         -
10   ``rx_data[1]``    west   105.000   1404.000  ``sg13g2_IOPadIn``       in         -
11   ``rx_data[0]``    west   105.000   1207.000  ``sg13g2_IOPadIn``       in         -
12   ``rx_valid``      west   105.000   1010.000  ``sg13g2_IOPadIn``       in         -
13   ``rx_sync``       west   105.000   813.000   ``sg13g2_IOPadIn``       in         -
14   ``IOVDD``         west   105.000   616.000   ``sg13g2_IOPadIOVdd``    supply     -
15   ``VSS``           west   105.000   419.000   ``sg13g2_IOPadVss``      supply     -
16   ``VDD``           south  464.000   105.000   ``sg13g2_IOPadVdd``      supply     -
17   ``test_mode``     south  753.000   105.000   ``sg13g2_IOPadIn``       in         -
18   ``scan_en``       south  1042.000  105.000   ``sg13g2_IOPadIn``       in         -
19   ``scan_in[0]``    south  1330.000  105.000   ``sg13g2_IOPadIn``       in         -
20   ``scan_in[1]``    south  1619.000  105.000   ``sg13g2_IOPadIn``       in         -
21   ``scan_in[2]``    south  1908.000  105.000   ``sg13g2_IOPadIn``       in         -
22   ``scan_in[3]``    south  2196.000  105.000   ``sg13g2_IOPadIn``       in         -
23   ``VSS``           south  2485.000  105.000   ``sg13g2_IOPadVss``      supply     -
24   ``VDD``           south  2774.000  105.000   ``sg13g2_IOPadVdd``      supply     -
25   ``scan_out[0]``   south  3062.000  105.000   ``sg13g2_IOPadOut4mA``   out        4 mA
26   ``scan_out[1]``   south  3351.000  105.000   ``sg13g2_IOPadOut4mA``   out        4 mA
27   ``scan_out[2]``   south  3640.000  105.000   ``sg13g2_IOPadOut4mA``   out        4 mA
28   ``scan_out[3]``   south  3928.000  105.000   ``sg13g2_IOPadOut4mA``   out        4 mA
29   ``mbist_fail``    south  4217.000  105.000   ``sg13g2_IOPadOut4mA``   out        4 mA
30   ``VSS``           south  4506.000  105.000   ``sg13g2_IOPadVss``      supply     -
31   ``VSS``           east   4865.000  377.000   ``sg13g2_IOPadVss``      supply     -
32   ``IOVDD``         east   4865.000  491.000   ``sg13g2_IOPadIOVdd``    supply     -
33   ``out_data[0]``   east   4865.000  604.000   ``sg13g2_IOPadOut16mA``  out        16 mA
34   ``out_data[1]``   east   4865.000  718.000   ``sg13g2_IOPadOut16mA``  out        16 mA
35   ``out_data[2]``   east   4865.000  832.000   ``sg13g2_IOPadOut16mA``  out        16 mA
36   ``out_data[3]``   east   4865.000  946.000   ``sg13g2_IOPadOut16mA``  out        16 mA
37   ``out_data[4]``   east   4865.000  1059.000  ``sg13g2_IOPadOut16mA``  out        16 mA
38   ``out_data[5]``   east   4865.000  1173.000  ``sg13g2_IOPadOut16mA``  out        16 mA
39   ``out_data[6]``   east   4865.000  1287.000  ``sg13g2_IOPadOut16mA``  out        16 mA
40   ``out_data[7]``   east   4865.000  1400.000  ``sg13g2_IOPadOut16mA``  out        16 mA
41   ``IOVSS``         east   4865.000  1514.000  ``sg13g2_IOPadIOVss``    supply     -
42   ``out_clk``       east   4865.000  1628.000  ``sg13g2_IOPadOut16mA``  out        16 mA
43   ``out_valid``     east   4865.000  1742.000  ``sg13g2_IOPadOut16mA``  out        16 mA
44   ``out_sof``       east   4865.000  1855.000  ``sg13g2_IOPadOut16mA``  out        16 mA
45   ``out_err``       east   4865.000  1969.000  ``sg13g2_IOPadOut16mA``  out        16 mA
46   ``IOVDD``         east   4865.000  2083.000  ``sg13g2_IOPadIOVdd``    supply     -
47   ``out_data[8]``   east   4865.000  2197.000  ``sg13g2_IOPadOut16mA``  out        16 mA
48   ``out_data[9]``   east   4865.000  2310.000  ``sg13g2_IOPadOut16mA``  out        16 mA
49   ``out_data[10]``  east   4865.000  2424.000  ``sg13g2_IOPadOut16mA``  out        16 mA
50   ``out_data[11]``  east   4865.000  2538.000  ``sg13g2_IOPadOut16mA``  out        16 mA
51   ``out_data[12]``  east   4865.000  2651.000  ``sg13g2_IOPadOut16mA``  out        16 mA
52   ``out_data[13]``  east   4865.000  2765.000  ``sg13g2_IOPadOut16mA``  out        16 mA
53   ``out_data[14]``  east   4865.000  2879.000  ``sg13g2_IOPadOut16mA``  out        16 mA
54   ``out_data[15]``  east   4865.000  2993.000  ``sg13g2_IOPadOut16mA``  out        16 mA
55   ``IOVSS``         east   4865.000  3106.000  ``sg13g2_IOPadIOVss``    supply     -
56   ``VDD``           east   4865.000  3220.000  ``sg13g2_IOPadVdd``      supply     -
57   ``spi_miso``      north  4409.000  3492.000  ``sg13g2_IOPadOut4mA``   out        4 mA
58   ``spi_sck``       north  3928.000  3492.000  ``sg13g2_IOPadIn``       in         -
59   ``spi_csn``       north  3447.000  3492.000  ``sg13g2_IOPadIn``       in         -
60   ``spi_mosi``      north  2966.000  3492.000  ``sg13g2_IOPadIn``       in         -
61   ``VSS``           north  2485.000  3492.000  ``sg13g2_IOPadVss``      supply     -
62   ``core_clk``      north  2004.000  3492.000  ``sg13g2_IOPadIn``       in         -
63   ``VDD``           north  1523.000  3492.000  ``sg13g2_IOPadVdd``      supply     -
64   ``irq``           north  1042.000  3492.000  ``sg13g2_IOPadOut4mA``   out        4 mA
65   ``rst_n``         north  561.000   3492.000  ``sg13g2_IOPadIn``       in         -
===  ================  =====  ========  ========  =======================  =========  =====
