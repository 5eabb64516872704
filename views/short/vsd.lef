VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vsd
  FOREIGN vsd 0 0 ;
  CLASS BLOCK ;
  SIZE 1602.54 BY 2355.52 ;
  PIN aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  809.2 0 809.34 1 ;
    END
  END aclk
  PIN aresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  827.6 0 827.74 1 ;
    END
  END aresetn
  PIN axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1543.79 1 1544.09 ;
    END
  END axi_araddr[0]
  PIN axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1598.19 1 1598.49 ;
    END
  END axi_araddr[10]
  PIN axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1603.63 1 1603.93 ;
    END
  END axi_araddr[11]
  PIN axi_araddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1609.07 1 1609.37 ;
    END
  END axi_araddr[12]
  PIN axi_araddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1614.51 1 1614.81 ;
    END
  END axi_araddr[13]
  PIN axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1549.23 1 1549.53 ;
    END
  END axi_araddr[1]
  PIN axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1554.67 1 1554.97 ;
    END
  END axi_araddr[2]
  PIN axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1560.11 1 1560.41 ;
    END
  END axi_araddr[3]
  PIN axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1565.55 1 1565.85 ;
    END
  END axi_araddr[4]
  PIN axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1570.99 1 1571.29 ;
    END
  END axi_araddr[5]
  PIN axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1576.43 1 1576.73 ;
    END
  END axi_araddr[6]
  PIN axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1581.87 1 1582.17 ;
    END
  END axi_araddr[7]
  PIN axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1587.31 1 1587.61 ;
    END
  END axi_araddr[8]
  PIN axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1592.75 1 1593.05 ;
    END
  END axi_araddr[9]
  PIN axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1625.39 1 1625.69 ;
    END
  END axi_arready
  PIN axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1619.95 1 1620.25 ;
    END
  END axi_arvalid
  PIN axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1225.55 1 1225.85 ;
    END
  END axi_awaddr[0]
  PIN axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1279.95 1 1280.25 ;
    END
  END axi_awaddr[10]
  PIN axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1285.39 1 1285.69 ;
    END
  END axi_awaddr[11]
  PIN axi_awaddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1290.83 1 1291.13 ;
    END
  END axi_awaddr[12]
  PIN axi_awaddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1296.27 1 1296.57 ;
    END
  END axi_awaddr[13]
  PIN axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1230.99 1 1231.29 ;
    END
  END axi_awaddr[1]
  PIN axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1236.43 1 1236.73 ;
    END
  END axi_awaddr[2]
  PIN axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1241.87 1 1242.17 ;
    END
  END axi_awaddr[3]
  PIN axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1247.31 1 1247.61 ;
    END
  END axi_awaddr[4]
  PIN axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1252.75 1 1253.05 ;
    END
  END axi_awaddr[5]
  PIN axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1258.19 1 1258.49 ;
    END
  END axi_awaddr[6]
  PIN axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1263.63 1 1263.93 ;
    END
  END axi_awaddr[7]
  PIN axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1269.07 1 1269.37 ;
    END
  END axi_awaddr[8]
  PIN axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1274.51 1 1274.81 ;
    END
  END axi_awaddr[9]
  PIN axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1307.15 1 1307.45 ;
    END
  END axi_awready
  PIN axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1301.71 1 1302.01 ;
    END
  END axi_awvalid
  PIN axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1535.63 1 1535.93 ;
    END
  END axi_bready
  PIN axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1519.31 1 1519.61 ;
    END
  END axi_bresp[0]
  PIN axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1524.75 1 1525.05 ;
    END
  END axi_bresp[1]
  PIN axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1530.19 1 1530.49 ;
    END
  END axi_bvalid
  PIN axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1630.83 1 1631.13 ;
    END
  END axi_rdata[0]
  PIN axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1685.23 1 1685.53 ;
    END
  END axi_rdata[10]
  PIN axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1690.67 1 1690.97 ;
    END
  END axi_rdata[11]
  PIN axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1696.11 1 1696.41 ;
    END
  END axi_rdata[12]
  PIN axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1701.55 1 1701.85 ;
    END
  END axi_rdata[13]
  PIN axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1706.99 1 1707.29 ;
    END
  END axi_rdata[14]
  PIN axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1712.43 1 1712.73 ;
    END
  END axi_rdata[15]
  PIN axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1717.87 1 1718.17 ;
    END
  END axi_rdata[16]
  PIN axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1723.31 1 1723.61 ;
    END
  END axi_rdata[17]
  PIN axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1728.75 1 1729.05 ;
    END
  END axi_rdata[18]
  PIN axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1734.19 1 1734.49 ;
    END
  END axi_rdata[19]
  PIN axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1636.27 1 1636.57 ;
    END
  END axi_rdata[1]
  PIN axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1739.63 1 1739.93 ;
    END
  END axi_rdata[20]
  PIN axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1745.07 1 1745.37 ;
    END
  END axi_rdata[21]
  PIN axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1750.51 1 1750.81 ;
    END
  END axi_rdata[22]
  PIN axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1755.95 1 1756.25 ;
    END
  END axi_rdata[23]
  PIN axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1761.39 1 1761.69 ;
    END
  END axi_rdata[24]
  PIN axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1766.83 1 1767.13 ;
    END
  END axi_rdata[25]
  PIN axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1772.27 1 1772.57 ;
    END
  END axi_rdata[26]
  PIN axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1777.71 1 1778.01 ;
    END
  END axi_rdata[27]
  PIN axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1783.15 1 1783.45 ;
    END
  END axi_rdata[28]
  PIN axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1788.59 1 1788.89 ;
    END
  END axi_rdata[29]
  PIN axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1641.71 1 1642.01 ;
    END
  END axi_rdata[2]
  PIN axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1794.03 1 1794.33 ;
    END
  END axi_rdata[30]
  PIN axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1799.47 1 1799.77 ;
    END
  END axi_rdata[31]
  PIN axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1647.15 1 1647.45 ;
    END
  END axi_rdata[3]
  PIN axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1652.59 1 1652.89 ;
    END
  END axi_rdata[4]
  PIN axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1658.03 1 1658.33 ;
    END
  END axi_rdata[5]
  PIN axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1663.47 1 1663.77 ;
    END
  END axi_rdata[6]
  PIN axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1668.91 1 1669.21 ;
    END
  END axi_rdata[7]
  PIN axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1674.35 1 1674.65 ;
    END
  END axi_rdata[8]
  PIN axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1679.79 1 1680.09 ;
    END
  END axi_rdata[9]
  PIN axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1821.23 1 1821.53 ;
    END
  END axi_rready
  PIN axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1804.91 1 1805.21 ;
    END
  END axi_rresp[0]
  PIN axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1810.35 1 1810.65 ;
    END
  END axi_rresp[1]
  PIN axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1815.79 1 1816.09 ;
    END
  END axi_rvalid
  PIN axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1312.59 1 1312.89 ;
    END
  END axi_wdata[0]
  PIN axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1366.99 1 1367.29 ;
    END
  END axi_wdata[10]
  PIN axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1372.43 1 1372.73 ;
    END
  END axi_wdata[11]
  PIN axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1377.87 1 1378.17 ;
    END
  END axi_wdata[12]
  PIN axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1383.31 1 1383.61 ;
    END
  END axi_wdata[13]
  PIN axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1388.75 1 1389.05 ;
    END
  END axi_wdata[14]
  PIN axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1394.19 1 1394.49 ;
    END
  END axi_wdata[15]
  PIN axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1399.63 1 1399.93 ;
    END
  END axi_wdata[16]
  PIN axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1405.07 1 1405.37 ;
    END
  END axi_wdata[17]
  PIN axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1410.51 1 1410.81 ;
    END
  END axi_wdata[18]
  PIN axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1415.95 1 1416.25 ;
    END
  END axi_wdata[19]
  PIN axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1318.03 1 1318.33 ;
    END
  END axi_wdata[1]
  PIN axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1421.39 1 1421.69 ;
    END
  END axi_wdata[20]
  PIN axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1426.83 1 1427.13 ;
    END
  END axi_wdata[21]
  PIN axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1432.27 1 1432.57 ;
    END
  END axi_wdata[22]
  PIN axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1437.71 1 1438.01 ;
    END
  END axi_wdata[23]
  PIN axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1443.15 1 1443.45 ;
    END
  END axi_wdata[24]
  PIN axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1448.59 1 1448.89 ;
    END
  END axi_wdata[25]
  PIN axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1454.03 1 1454.33 ;
    END
  END axi_wdata[26]
  PIN axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1459.47 1 1459.77 ;
    END
  END axi_wdata[27]
  PIN axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1464.91 1 1465.21 ;
    END
  END axi_wdata[28]
  PIN axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1470.35 1 1470.65 ;
    END
  END axi_wdata[29]
  PIN axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1323.47 1 1323.77 ;
    END
  END axi_wdata[2]
  PIN axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1475.79 1 1476.09 ;
    END
  END axi_wdata[30]
  PIN axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1481.23 1 1481.53 ;
    END
  END axi_wdata[31]
  PIN axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1328.91 1 1329.21 ;
    END
  END axi_wdata[3]
  PIN axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1334.35 1 1334.65 ;
    END
  END axi_wdata[4]
  PIN axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1339.79 1 1340.09 ;
    END
  END axi_wdata[5]
  PIN axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1345.23 1 1345.53 ;
    END
  END axi_wdata[6]
  PIN axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1350.67 1 1350.97 ;
    END
  END axi_wdata[7]
  PIN axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1356.11 1 1356.41 ;
    END
  END axi_wdata[8]
  PIN axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1361.55 1 1361.85 ;
    END
  END axi_wdata[9]
  PIN axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1513.87 1 1514.17 ;
    END
  END axi_wready
  PIN axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1486.67 1 1486.97 ;
    END
  END axi_wstrb[0]
  PIN axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1492.11 1 1492.41 ;
    END
  END axi_wstrb[1]
  PIN axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1497.55 1 1497.85 ;
    END
  END axi_wstrb[2]
  PIN axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1502.99 1 1503.29 ;
    END
  END axi_wstrb[3]
  PIN axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1508.43 1 1508.73 ;
    END
  END axi_wvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  800 0 800.14 1 ;
    END
  END clk
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  938 0 938.14 1 ;
    END
  END scan_out[0]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  956.4 0 956.54 1 ;
    END
  END scan_out[2]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  947.2 0 947.34 1 ;
    END
  END scan_out[1]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  974.8 0 974.94 1 ;
    END
  END scan_out[4]
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  836.8 0 836.94 1 ;
    END
  END irq
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  818.4 0 818.54 1 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  846 0 846.14 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  864.4 0 864.54 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  873.6 0 873.74 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  882.8 0 882.94 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  892 0 892.14 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  901.2 0 901.34 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  910.4 0 910.54 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  919.6 0 919.74 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  928.8 0 928.94 1 ;
    END
  END scan_in[7]
  PIN score_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 861.07 1 861.37 ;
    END
  END score_data[0]
  PIN score_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 915.47 1 915.77 ;
    END
  END score_data[10]
  PIN score_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 920.91 1 921.21 ;
    END
  END score_data[11]
  PIN score_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 926.35 1 926.65 ;
    END
  END score_data[12]
  PIN score_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 931.79 1 932.09 ;
    END
  END score_data[13]
  PIN score_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 937.23 1 937.53 ;
    END
  END score_data[14]
  PIN score_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 942.67 1 942.97 ;
    END
  END score_data[15]
  PIN score_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 948.11 1 948.41 ;
    END
  END score_data[16]
  PIN score_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 953.55 1 953.85 ;
    END
  END score_data[17]
  PIN score_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 958.99 1 959.29 ;
    END
  END score_data[18]
  PIN score_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 964.43 1 964.73 ;
    END
  END score_data[19]
  PIN score_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 866.51 1 866.81 ;
    END
  END score_data[1]
  PIN score_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 969.87 1 970.17 ;
    END
  END score_data[20]
  PIN score_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 975.31 1 975.61 ;
    END
  END score_data[21]
  PIN score_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 980.75 1 981.05 ;
    END
  END score_data[22]
  PIN score_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 986.19 1 986.49 ;
    END
  END score_data[23]
  PIN score_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 991.63 1 991.93 ;
    END
  END score_data[24]
  PIN score_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 997.07 1 997.37 ;
    END
  END score_data[25]
  PIN score_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1002.51 1 1002.81 ;
    END
  END score_data[26]
  PIN score_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1007.95 1 1008.25 ;
    END
  END score_data[27]
  PIN score_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1013.39 1 1013.69 ;
    END
  END score_data[28]
  PIN score_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1018.83 1 1019.13 ;
    END
  END score_data[29]
  PIN score_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 871.95 1 872.25 ;
    END
  END score_data[2]
  PIN score_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1024.27 1 1024.57 ;
    END
  END score_data[30]
  PIN score_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1029.71 1 1030.01 ;
    END
  END score_data[31]
  PIN score_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 877.39 1 877.69 ;
    END
  END score_data[3]
  PIN score_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 882.83 1 883.13 ;
    END
  END score_data[4]
  PIN score_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 888.27 1 888.57 ;
    END
  END score_data[5]
  PIN score_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 893.71 1 894.01 ;
    END
  END score_data[6]
  PIN score_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 899.15 1 899.45 ;
    END
  END score_data[7]
  PIN score_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 904.59 1 904.89 ;
    END
  END score_data[8]
  PIN score_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 910.03 1 910.33 ;
    END
  END score_data[9]
  PIN score_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 855.63 1 855.93 ;
    END
  END score_ready
  PIN score_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 850.19 1 850.49 ;
    END
  END score_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  855.2 0 855.34 1 ;
    END
  END test_mode
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  993.2 0 993.34 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1002.4 0 1002.54 1 ;
    END
  END scan_out[7]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  965.6 0 965.74 1 ;
    END
  END scan_out[3]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  984 0 984.14 1 ;
    END
  END scan_out[5]
  PIN word_end_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1048.75 1 1049.05 ;
    END
  END word_end_data[0]
  PIN word_end_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1103.15 1 1103.45 ;
    END
  END word_end_data[10]
  PIN word_end_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1108.59 1 1108.89 ;
    END
  END word_end_data[11]
  PIN word_end_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1114.03 1 1114.33 ;
    END
  END word_end_data[12]
  PIN word_end_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1119.47 1 1119.77 ;
    END
  END word_end_data[13]
  PIN word_end_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1124.91 1 1125.21 ;
    END
  END word_end_data[14]
  PIN word_end_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1130.35 1 1130.65 ;
    END
  END word_end_data[15]
  PIN word_end_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1135.79 1 1136.09 ;
    END
  END word_end_data[16]
  PIN word_end_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1141.23 1 1141.53 ;
    END
  END word_end_data[17]
  PIN word_end_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1146.67 1 1146.97 ;
    END
  END word_end_data[18]
  PIN word_end_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1152.11 1 1152.41 ;
    END
  END word_end_data[19]
  PIN word_end_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1054.19 1 1054.49 ;
    END
  END word_end_data[1]
  PIN word_end_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1157.55 1 1157.85 ;
    END
  END word_end_data[20]
  PIN word_end_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1162.99 1 1163.29 ;
    END
  END word_end_data[21]
  PIN word_end_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1168.43 1 1168.73 ;
    END
  END word_end_data[22]
  PIN word_end_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1173.87 1 1174.17 ;
    END
  END word_end_data[23]
  PIN word_end_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1179.31 1 1179.61 ;
    END
  END word_end_data[24]
  PIN word_end_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1184.75 1 1185.05 ;
    END
  END word_end_data[25]
  PIN word_end_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1190.19 1 1190.49 ;
    END
  END word_end_data[26]
  PIN word_end_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1195.63 1 1195.93 ;
    END
  END word_end_data[27]
  PIN word_end_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1201.07 1 1201.37 ;
    END
  END word_end_data[28]
  PIN word_end_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1206.51 1 1206.81 ;
    END
  END word_end_data[29]
  PIN word_end_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1059.63 1 1059.93 ;
    END
  END word_end_data[2]
  PIN word_end_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1211.95 1 1212.25 ;
    END
  END word_end_data[30]
  PIN word_end_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1217.39 1 1217.69 ;
    END
  END word_end_data[31]
  PIN word_end_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1065.07 1 1065.37 ;
    END
  END word_end_data[3]
  PIN word_end_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1070.51 1 1070.81 ;
    END
  END word_end_data[4]
  PIN word_end_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1075.95 1 1076.25 ;
    END
  END word_end_data[5]
  PIN word_end_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1081.39 1 1081.69 ;
    END
  END word_end_data[6]
  PIN word_end_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1086.83 1 1087.13 ;
    END
  END word_end_data[7]
  PIN word_end_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1092.27 1 1092.57 ;
    END
  END word_end_data[8]
  PIN word_end_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1097.71 1 1098.01 ;
    END
  END word_end_data[9]
  PIN word_end_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1043.31 1 1043.61 ;
    END
  END word_end_ready
  PIN word_end_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1037.87 1 1038.17 ;
    END
  END word_end_valid
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  1094.92 928.3 1592.06 931.5 ;
        RECT  10.12 1414.5 770.84 1417.7 ;
        RECT  10.12 938.5 770.84 941.7 ;
        RECT  1094.92 1407.7 1592.06 1410.9 ;
        RECT  1600.94 2248.4 1602.54 2251.6 ;
        RECT  0 2248.4 1.6 2251.6 ;
        RECT  0 2248.4 1602.54 2251.6 ;
        RECT  1600.94 2068.4 1602.54 2071.6 ;
        RECT  0 2068.4 1.6 2071.6 ;
        RECT  0 2068.4 1602.54 2071.6 ;
        RECT  1600.94 1888.4 1602.54 1891.6 ;
        RECT  0 1888.4 1.6 1891.6 ;
        RECT  0 1888.4 1602.54 1891.6 ;
        RECT  1600.94 1708.4 1602.54 1711.6 ;
        RECT  0 1708.4 1.6 1711.6 ;
        RECT  0 1708.4 1602.54 1711.6 ;
        RECT  1600.94 1528.4 1602.54 1531.6 ;
        RECT  0 1528.4 1.6 1531.6 ;
        RECT  0 1528.4 1602.54 1531.6 ;
        RECT  1600.94 1348.4 1602.54 1351.6 ;
        RECT  0 1348.4 1.6 1351.6 ;
        RECT  0 1348.4 1602.54 1351.6 ;
        RECT  1600.94 1168.4 1602.54 1171.6 ;
        RECT  0 1168.4 1.6 1171.6 ;
        RECT  0 1168.4 1602.54 1171.6 ;
        RECT  1600.94 988.4 1602.54 991.6 ;
        RECT  0 988.4 1.6 991.6 ;
        RECT  0 988.4 1602.54 991.6 ;
        RECT  1600.94 808.4 1602.54 811.6 ;
        RECT  0 808.4 1.6 811.6 ;
        RECT  0 808.4 1602.54 811.6 ;
        RECT  1600.94 628.4 1602.54 631.6 ;
        RECT  0 628.4 1.6 631.6 ;
        RECT  0 628.4 1602.54 631.6 ;
        RECT  1600.94 448.4 1602.54 451.6 ;
        RECT  0 448.4 1.6 451.6 ;
        RECT  0 448.4 1602.54 451.6 ;
        RECT  1600.94 268.4 1602.54 271.6 ;
        RECT  0 268.4 1.6 271.6 ;
        RECT  0 268.4 1602.54 271.6 ;
        RECT  1600.94 88.4 1602.54 91.6 ;
        RECT  0 88.4 1.6 91.6 ;
        RECT  0 88.4 1602.54 91.6 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  528.18 1876.9 743.7 1880.1 ;
        RECT  473.9 465.9 743.7 469.1 ;
        RECT  1288.1 465.9 1592.06 469.1 ;
        RECT  1067.78 1880.3 1232.22 1883.5 ;
        RECT  1339.18 1880.3 1592.06 1883.5 ;
        RECT  1067.78 465.9 1286.5 469.1 ;
        RECT  10.12 945.3 770.84 948.5 ;
        RECT  199.3 465.9 472.3 469.1 ;
        RECT  199.3 1876.9 526.58 1880.1 ;
        RECT  1600.94 2338.4 1602.54 2341.6 ;
        RECT  0 2338.4 1.6 2341.6 ;
        RECT  0 2338.4 1602.54 2341.6 ;
        RECT  1600.94 2158.4 1602.54 2161.6 ;
        RECT  0 2158.4 1.6 2161.6 ;
        RECT  0 2158.4 1602.54 2161.6 ;
        RECT  1600.94 1978.4 1602.54 1981.6 ;
        RECT  0 1978.4 1.6 1981.6 ;
        RECT  0 1978.4 1602.54 1981.6 ;
        RECT  1600.94 1798.4 1602.54 1801.6 ;
        RECT  0 1798.4 1.6 1801.6 ;
        RECT  0 1798.4 1602.54 1801.6 ;
        RECT  1600.94 1618.4 1602.54 1621.6 ;
        RECT  0 1618.4 1.6 1621.6 ;
        RECT  0 1618.4 1602.54 1621.6 ;
        RECT  1600.94 1438.4 1602.54 1441.6 ;
        RECT  0 1438.4 1.6 1441.6 ;
        RECT  0 1438.4 1602.54 1441.6 ;
        RECT  1600.94 1258.4 1602.54 1261.6 ;
        RECT  0 1258.4 1.6 1261.6 ;
        RECT  0 1258.4 1602.54 1261.6 ;
        RECT  1600.94 1078.4 1602.54 1081.6 ;
        RECT  0 1078.4 1.6 1081.6 ;
        RECT  0 1078.4 1602.54 1081.6 ;
        RECT  1600.94 898.4 1602.54 901.6 ;
        RECT  0 898.4 1.6 901.6 ;
        RECT  0 898.4 1602.54 901.6 ;
        RECT  1600.94 718.4 1602.54 721.6 ;
        RECT  0 718.4 1.6 721.6 ;
        RECT  0 718.4 1602.54 721.6 ;
        RECT  1600.94 538.4 1602.54 541.6 ;
        RECT  0 538.4 1.6 541.6 ;
        RECT  0 538.4 1602.54 541.6 ;
        RECT  1600.94 358.4 1602.54 361.6 ;
        RECT  0 358.4 1.6 361.6 ;
        RECT  0 358.4 1602.54 361.6 ;
        RECT  1600.94 178.4 1602.54 181.6 ;
        RECT  0 178.4 1.6 181.6 ;
        RECT  0 178.4 1602.54 181.6 ;
    END
  END VGND
  OBS
    LAYER nwell ;
     RECT  0 0 1602.54 2344.88 ;
    LAYER pwell ;
     RECT  0 0 1602.54 2344.88 ;
    LAYER li1 ;
     RECT  0 0 1602.54 2344.88 ;
    LAYER met1 ;
     RECT  0 0 1602.54 2344.88 ;
    LAYER met2 ;
     RECT  0 0 1602.54 2344.88 ;
    LAYER met3 ;
     RECT  0 0 1602.54 2344.88 ;
    LAYER met4 ;
     RECT  0 0 1602.54 2344.88 ;
    LAYER met5 ;
     RECT  0 0 1602.54 2344.88 ;
  END
END vsd
END LIBRARY
