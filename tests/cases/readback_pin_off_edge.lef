# Bad input of the hand-off read-back: out_valid lies 30 um inside the south edge, and an obstruction
# is drawn on TopMetal2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO iru
  FOREIGN iru 0 0 ;
  CLASS BLOCK ;
  SIZE 2812.32 BY 703.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1707.26 702.36 1707.46 703.08 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1619.9 702.36 1620.1 703.08 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1620.86 702.36 1621.06 703.08 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1621.82 702.36 1622.02 703.08 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1622.78 702.36 1622.98 703.08 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1623.74 702.36 1623.94 703.08 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1624.7 702.36 1624.9 703.08 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1625.66 702.36 1625.86 703.08 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1626.62 702.36 1626.82 703.08 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1627.58 702.36 1627.78 703.08 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1628.54 702.36 1628.74 703.08 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1629.5 702.36 1629.7 703.08 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1630.46 702.36 1630.66 703.08 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1631.42 702.36 1631.62 703.08 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1632.38 702.36 1632.58 703.08 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1633.34 702.36 1633.54 703.08 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1634.3 702.36 1634.5 703.08 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1635.26 702.36 1635.46 703.08 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1636.22 702.36 1636.42 703.08 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1637.18 702.36 1637.38 703.08 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1638.14 702.36 1638.34 703.08 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1639.1 702.36 1639.3 703.08 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1640.06 702.36 1640.26 703.08 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1641.02 702.36 1641.22 703.08 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1641.98 702.36 1642.18 703.08 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1642.94 702.36 1643.14 703.08 ;
    END
  END in_data[31]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1643.9 702.36 1644.1 703.08 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1644.86 702.36 1645.06 703.08 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1645.82 702.36 1646.02 703.08 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1646.78 702.36 1646.98 703.08 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1647.74 702.36 1647.94 703.08 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1648.7 702.36 1648.9 703.08 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1649.66 702.36 1649.86 703.08 ;
    END
  END in_data[9]
  PIN in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1650.62 702.36 1650.82 703.08 ;
    END
  END in_last
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1651.58 702.36 1651.78 703.08 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1652.54 702.36 1652.74 703.08 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1757.18 0 1757.38 0.72 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1758.14 0 1758.34 0.72 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1759.1 0 1759.3 0.72 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1760.06 0 1760.26 0.72 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1761.02 0 1761.22 0.72 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1761.98 0 1762.18 0.72 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1762.94 0 1763.14 0.72 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1763.9 0 1764.1 0.72 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1764.86 0 1765.06 0.72 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1765.82 0 1766.02 0.72 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1766.78 0 1766.98 0.72 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1767.74 0 1767.94 0.72 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1768.7 0 1768.9 0.72 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1769.66 0 1769.86 0.72 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1770.62 0 1770.82 0.72 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1771.58 0 1771.78 0.72 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1772.54 0 1772.74 0.72 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1773.5 0 1773.7 0.72 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1774.46 0 1774.66 0.72 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1775.42 0 1775.62 0.72 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1776.38 0 1776.58 0.72 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1777.34 0 1777.54 0.72 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1778.3 0 1778.5 0.72 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1779.26 0 1779.46 0.72 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1780.22 0 1780.42 0.72 ;
    END
  END out_data[31]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1781.18 0 1781.38 0.72 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1782.14 0 1782.34 0.72 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1783.1 0 1783.3 0.72 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1784.06 0 1784.26 0.72 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1785.02 0 1785.22 0.72 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1785.98 0 1786.18 0.72 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1786.94 0 1787.14 0.72 ;
    END
  END out_data[9]
  PIN out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1787.9 0 1788.1 0.72 ;
    END
  END out_last
  PIN out_overflow
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1788.86 0 1789.06 0.72 ;
    END
  END out_overflow
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1789.82 0 1790.02 0.72 ;
    END
  END out_ready
  PIN out_repaired
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1790.78 0 1790.98 0.72 ;
    END
  END out_repaired
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1791.74 30 1791.94 30.72 ;
    END
  END out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 565.64 2812.32 565.84 ;
    END
  END ring_clk
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 448.88 2812.32 449.08 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 575.72 2812.32 575.92 ;
    END
  END ring_out
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 584.12 2812.32 584.32 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 545.48 2812.32 545.68 ;
    END
  END ring_shift
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 563.12 2812.32 563.32 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1773.5 702.36 1773.7 703.08 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 491.72 2812.32 491.92 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 2 2812.32 2.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 2.84 2812.32 3.04 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 3.68 2812.32 3.88 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 4.52 2812.32 4.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 5.36 2812.32 5.56 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 6.2 2812.32 6.4 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 700.04 2812.32 700.24 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 700.88 2812.32 701.08 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 595.88 2812.32 596.08 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 351.44 2812.32 351.64 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 360.68 2812.32 360.88 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 352.28 2812.32 352.48 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 345.56 2812.32 345.76 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 349.76 2812.32 349.96 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 348.92 2812.32 349.12 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 356.48 2812.32 356.68 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2811.6 343.04 2812.32 343.24 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2781.98 11.12 2784.18 691.96 ;
        RECT  2706.38 11.12 2708.58 691.96 ;
        RECT  2630.78 11.12 2632.98 691.96 ;
        RECT  2555.18 11.12 2557.38 691.96 ;
        RECT  2479.58 11.12 2481.78 691.96 ;
        RECT  2403.98 11.12 2406.18 691.96 ;
        RECT  2328.38 11.12 2330.58 691.96 ;
        RECT  2252.78 11.12 2254.98 691.96 ;
        RECT  2177.18 11.12 2179.38 691.96 ;
        RECT  2101.58 11.12 2103.78 691.96 ;
        RECT  2025.98 11.12 2028.18 691.96 ;
        RECT  1950.38 11.12 1952.58 691.96 ;
        RECT  1874.78 11.12 1876.98 691.96 ;
        RECT  1799.18 11.12 1801.38 691.96 ;
        RECT  1723.58 11.12 1725.78 691.96 ;
        RECT  1647.98 11.12 1650.18 691.96 ;
        RECT  1572.38 11.12 1574.58 691.96 ;
        RECT  1496.78 11.12 1498.98 691.96 ;
        RECT  1421.18 11.12 1423.38 691.96 ;
        RECT  1345.58 11.12 1347.78 691.96 ;
        RECT  1269.98 11.12 1272.18 691.96 ;
        RECT  1194.38 11.12 1196.58 691.96 ;
        RECT  1118.78 11.12 1120.98 691.96 ;
        RECT  1043.18 11.12 1045.38 691.96 ;
        RECT  967.58 11.12 969.78 691.96 ;
        RECT  891.98 11.12 894.18 691.96 ;
        RECT  816.38 11.12 818.58 691.96 ;
        RECT  740.78 11.12 742.98 691.96 ;
        RECT  665.18 11.12 667.38 691.96 ;
        RECT  589.58 11.12 591.78 691.96 ;
        RECT  513.98 11.12 516.18 691.96 ;
        RECT  438.38 11.12 440.58 691.96 ;
        RECT  362.78 11.12 364.98 691.96 ;
        RECT  287.18 11.12 289.38 691.96 ;
        RECT  211.58 11.12 213.78 691.96 ;
        RECT  135.98 11.12 138.18 691.96 ;
        RECT  60.38 11.12 62.58 691.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2744.18 10.71 2746.38 692.37 ;
        RECT  2668.58 10.71 2670.78 692.37 ;
        RECT  2592.98 10.71 2595.18 692.37 ;
        RECT  2517.38 10.71 2519.58 692.37 ;
        RECT  2441.78 10.71 2443.98 692.37 ;
        RECT  2366.18 10.71 2368.38 692.37 ;
        RECT  2290.58 10.71 2292.78 692.37 ;
        RECT  2214.98 10.71 2217.18 692.37 ;
        RECT  2139.38 10.71 2141.58 692.37 ;
        RECT  2063.78 10.71 2065.98 692.37 ;
        RECT  1988.18 10.71 1990.38 692.37 ;
        RECT  1912.58 10.71 1914.78 692.37 ;
        RECT  1836.98 10.71 1839.18 692.37 ;
        RECT  1761.38 10.71 1763.58 692.37 ;
        RECT  1685.78 11.12 1687.98 692.37 ;
        RECT  1610.18 11.12 1612.38 691.96 ;
        RECT  1534.58 11.12 1536.78 691.96 ;
        RECT  1458.98 11.12 1461.18 691.96 ;
        RECT  1383.38 11.12 1385.58 691.96 ;
        RECT  1307.78 11.12 1309.98 691.96 ;
        RECT  1232.18 11.12 1234.38 691.96 ;
        RECT  1156.58 11.12 1158.78 691.96 ;
        RECT  1080.98 11.12 1083.18 691.96 ;
        RECT  1005.38 11.12 1007.58 691.96 ;
        RECT  929.78 11.12 931.98 691.96 ;
        RECT  854.18 11.12 856.38 691.96 ;
        RECT  778.58 11.12 780.78 691.96 ;
        RECT  702.98 11.12 705.18 691.96 ;
        RECT  627.38 11.12 629.58 691.96 ;
        RECT  551.78 11.12 553.98 691.96 ;
        RECT  476.18 11.12 478.38 691.96 ;
        RECT  400.58 11.12 402.78 691.96 ;
        RECT  324.98 11.12 327.18 691.96 ;
        RECT  249.38 11.12 251.58 691.96 ;
        RECT  173.78 11.12 175.98 691.96 ;
        RECT  98.18 11.12 100.38 691.96 ;
        RECT  22.58 11.12 24.78 691.96 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  10.08 11.34 2802.24 691.74 ;
    LAYER Metal2 ;
     RECT  10.08 11.34 2802.24 691.74 ;
    LAYER Metal3 ;
     RECT  10.08 11.34 2802.24 691.74 ;
    LAYER Metal4 ;
     RECT  10.08 11.34 2802.24 691.74 ;
    LAYER Metal5 ;
     RECT  10.08 11.34 2802.24 691.74 ;
    LAYER TopMetal2 ;
     RECT  1400.0 300.0 1500.0 400.0 ;
  END
END iru

END LIBRARY
