# Kept as a record: the ECO build that this configuration judges is made at commit 6f71003, where the
# file stands in signoff/ and make eco, eco-gds and signoff build and judge it. The main build no
# longer makes it.
# Release 1.4 at 125 MHz: the time-base ECO on release 1.3's layout, with the limits of caisson_125.
include = "signoff/caisson_125.limits.toml"
design = "$build/eco/design_125.json"

# the build folder: release 1.3 in its stages, the ECO under eco/
[vars]
build = "build"

[files]
synth = "$build/eco/synth/caisson_chip.v"
def = "$build/eco/final/caisson_chip.def"
gds = "$build/eco/final/caisson_chip.gds"

# Release 1.4 copies the new cones of the time base, the register read path, ID and IDCODE into
# release 1.3's final database. Every other cell keeps its place, and the grid on the two top
# metals is not touched.
[frozen]
start = "$build/final/caisson_chip.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# The exceptions are the start cells that the patch sweeps: the four prescaler flops and the old
# cones of the changed registers, their repair and hold buffers with them, as
# python3 eco/removed_cells.py build/eco/patch.tcl lists them.
except = [
  "fanout8901", "fanout8902", "hold10308", "hold10309", "hold10310", "hold10311", "hold10312",
  "hold10313", "hold10314", "hold10315", "hold10316", "hold10317", "hold10318", "hold10319",
  "hold10320", "hold10321", "hold10322", "hold10323", "hold10324", "hold10325", "hold10326",
  "hold10327", "hold10328", "hold10456", "hold10457", "hold10458", "hold10459", "hold10481",
  "hold10482", "hold10483", "hold10484", "hold10485", "hold10486", "hold10487", "hold10488",
  "hold10489", "hold10490", "hold10491", "hold10492", "hold10493", "hold10494", "hold10495",
  "hold10496", "hold10497", "hold10498", "hold10499", "hold10500", "hold10501", "hold10563",
  "hold10564", "hold10565", "hold10566", "hold10567", "hold10568", "hold10569", "hold10570",
  "hold10571", "hold10572", "hold10573", "hold10574", "hold10575", "hold10576", "hold10577",
  "hold10578", "hold10579", "hold10580", "hold10581", "hold10582", "rebuffer3970", "rebuffer3971",
  "rebuffer3973", "rebuffer3974", "rebuffer3975", "rebuffer3976", "rebuffer3977", "rebuffer3978",
  "rebuffer3979", "rebuffer3982", "rebuffer3983", "rebuffer3984", "rebuffer3985", "rebuffer3986",
  "rebuffer3987", "rebuffer3988", "rebuffer4070", "rebuffer4111", "rebuffer7708", "rebuffer7950",
  "rebuffer9836", "rebuffer9837", "remap10069", "remap10084", "u_core.u_config_regs._1386_",
  "u_core.u_config_regs._1433_", "u_core.u_config_regs._1451_", "u_core.u_config_regs._1453_",
  "u_core.u_config_regs._1469_", "u_core.u_config_regs._1585_", "u_core.u_config_regs._1713_",
  "u_core.u_config_regs._1715_", "u_core.u_config_regs._1716_", "u_core.u_config_regs._1717_",
  "u_core.u_config_regs._1719_", "u_core.u_config_regs._1720_", "u_core.u_config_regs._1721_",
  "u_core.u_config_regs._1723_", "u_core.u_config_regs._1724_", "u_core.u_config_regs._1725_",
  "u_core.u_config_regs._1726_", "u_core.u_config_regs._1727_", "u_core.u_config_regs._1731_",
  "u_core.u_config_regs._1732_", "u_core.u_config_regs._1736_", "u_core.u_config_regs._1738_",
  "u_core.u_config_regs._1739_", "u_core.u_config_regs._1740_", "u_core.u_config_regs._1741_",
  "u_core.u_config_regs._1742_", "u_core.u_config_regs._1743_", "u_core.u_config_regs._1744_",
  "u_core.u_config_regs._1745_", "u_core.u_config_regs._1746_", "u_core.u_config_regs._1747_",
  "u_core.u_config_regs._1748_", "u_core.u_config_regs._1749_", "u_core.u_config_regs._1750_",
  "u_core.u_config_regs._1752_", "u_core.u_config_regs._1753_", "u_core.u_config_regs._1754_",
  "u_core.u_config_regs._1755_", "u_core.u_config_regs._1756_", "u_core.u_config_regs._1759_",
  "u_core.u_config_regs._1760_", "u_core.u_config_regs._1761_", "u_core.u_config_regs._1763_",
  "u_core.u_config_regs._1765_", "u_core.u_config_regs._1766_", "u_core.u_config_regs._1767_",
  "u_core.u_config_regs._1768_", "u_core.u_config_regs._1769_", "u_core.u_config_regs._1770_",
  "u_core.u_config_regs._1771_", "u_core.u_config_regs._1772_", "u_core.u_config_regs._1773_",
  "u_core.u_config_regs._1774_", "u_core.u_config_regs._1775_", "u_core.u_config_regs._1776_",
  "u_core.u_config_regs._1777_", "u_core.u_config_regs._1778_", "u_core.u_config_regs._1779_",
  "u_core.u_config_regs._1780_", "u_core.u_config_regs._1781_", "u_core.u_config_regs._1782_",
  "u_core.u_config_regs._1783_", "u_core.u_config_regs._1784_", "u_core.u_config_regs._1785_",
  "u_core.u_config_regs._1786_", "u_core.u_config_regs._1788_", "u_core.u_config_regs._1789_",
  "u_core.u_config_regs._1790_", "u_core.u_config_regs._1791_", "u_core.u_config_regs._1792_",
  "u_core.u_config_regs._1793_", "u_core.u_config_regs._1794_", "u_core.u_config_regs._1795_",
  "u_core.u_config_regs._1796_", "u_core.u_config_regs._1797_", "u_core.u_config_regs._1798_",
  "u_core.u_config_regs._1799_", "u_core.u_config_regs._1800_", "u_core.u_config_regs._1803_",
  "u_core.u_config_regs._1804_", "u_core.u_config_regs._1805_", "u_core.u_config_regs._1811_",
  "u_core.u_config_regs._1812_", "u_core.u_config_regs._1813_", "u_core.u_config_regs._1814_",
  "u_core.u_config_regs._1815_", "u_core.u_config_regs._1816_", "u_core.u_config_regs._1817_",
  "u_core.u_config_regs._1818_", "u_core.u_config_regs._1819_", "u_core.u_config_regs._1821_",
  "u_core.u_config_regs._1823_", "u_core.u_config_regs._1824_", "u_core.u_config_regs._1826_",
  "u_core.u_config_regs._1827_", "u_core.u_config_regs._1828_", "u_core.u_config_regs._1829_",
  "u_core.u_config_regs._1830_", "u_core.u_config_regs._1831_", "u_core.u_config_regs._1832_",
  "u_core.u_config_regs._1833_", "u_core.u_config_regs._1834_", "u_core.u_config_regs._1835_",
  "u_core.u_config_regs._1836_", "u_core.u_config_regs._1837_", "u_core.u_config_regs._1838_",
  "u_core.u_config_regs._1839_", "u_core.u_config_regs._1840_", "u_core.u_config_regs._1842_",
  "u_core.u_config_regs._1844_", "u_core.u_config_regs._1845_", "u_core.u_config_regs._1846_",
  "u_core.u_config_regs._1847_", "u_core.u_config_regs._1848_", "u_core.u_config_regs._1849_",
  "u_core.u_config_regs._1850_", "u_core.u_config_regs._1851_", "u_core.u_config_regs._1852_",
  "u_core.u_config_regs._1853_", "u_core.u_config_regs._1854_", "u_core.u_config_regs._1855_",
  "u_core.u_config_regs._1856_", "u_core.u_config_regs._1857_", "u_core.u_config_regs._1858_",
  "u_core.u_config_regs._1859_", "u_core.u_config_regs._1860_", "u_core.u_config_regs._1861_",
  "u_core.u_config_regs._1862_", "u_core.u_config_regs._1863_", "u_core.u_config_regs._1864_",
  "u_core.u_config_regs._1865_", "u_core.u_config_regs._1866_", "u_core.u_config_regs._1867_",
  "u_core.u_config_regs._1868_", "u_core.u_config_regs._1869_", "u_core.u_config_regs._1870_",
  "u_core.u_config_regs._1871_", "u_core.u_config_regs._1872_", "u_core.u_config_regs._1873_",
  "u_core.u_config_regs._1874_", "u_core.u_config_regs._1875_", "u_core.u_config_regs._1876_",
  "u_core.u_config_regs._1877_", "u_core.u_config_regs._1878_", "u_core.u_config_regs._1879_",
  "u_core.u_config_regs._1880_", "u_core.u_config_regs._1881_", "u_core.u_config_regs._1882_",
  "u_core.u_config_regs._1883_", "u_core.u_config_regs._1884_", "u_core.u_config_regs._1887_",
  "u_core.u_config_regs._1888_", "u_core.u_config_regs._1889_", "u_core.u_config_regs._1890_",
  "u_core.u_config_regs._1891_", "u_core.u_config_regs._1892_", "u_core.u_config_regs._1893_",
  "u_core.u_config_regs._1894_", "u_core.u_config_regs._1895_", "u_core.u_config_regs._1896_",
  "u_core.u_config_regs._1897_", "u_core.u_config_regs._1898_", "u_core.u_config_regs._1899_",
  "u_core.u_config_regs._1900_", "u_core.u_config_regs._1901_", "u_core.u_config_regs._1902_",
  "u_core.u_config_regs._1903_", "u_core.u_config_regs._1904_", "u_core.u_config_regs._1905_",
  "u_core.u_config_regs._1906_", "u_core.u_config_regs._1907_", "u_core.u_config_regs._1908_",
  "u_core.u_config_regs._1909_", "u_core.u_config_regs._1910_", "u_core.u_config_regs._1911_",
  "u_core.u_config_regs._1912_", "u_core.u_config_regs._1913_", "u_core.u_config_regs._1914_",
  "u_core.u_config_regs._1915_", "u_core.u_config_regs._1916_", "u_core.u_config_regs._1917_",
  "u_core.u_config_regs._1918_", "u_core.u_config_regs._1919_", "u_core.u_config_regs._1920_",
  "u_core.u_config_regs._1921_", "u_core.u_config_regs._1922_", "u_core.u_config_regs._1923_",
  "u_core.u_config_regs._1924_", "u_core.u_config_regs._1925_", "u_core.u_config_regs._1926_",
  "u_core.u_config_regs._1927_", "u_core.u_config_regs._1929_", "u_core.u_config_regs._1930_",
  "u_core.u_config_regs._1931_", "u_core.u_config_regs._1933_", "u_core.u_config_regs._1934_",
  "u_core.u_config_regs._1935_", "u_core.u_config_regs._1936_", "u_core.u_config_regs._1937_",
  "u_core.u_config_regs._1938_", "u_core.u_config_regs._1939_", "u_core.u_config_regs._1940_",
  "u_core.u_config_regs._1941_", "u_core.u_config_regs._1942_", "u_core.u_config_regs._1943_",
  "u_core.u_config_regs._1944_", "u_core.u_config_regs._1945_", "u_core.u_config_regs._1946_",
  "u_core.u_config_regs._1947_", "u_core.u_config_regs._1948_", "u_core.u_config_regs._1949_",
  "u_core.u_config_regs._1950_", "u_core.u_config_regs._1951_", "u_core.u_config_regs._1952_",
  "u_core.u_config_regs._1953_", "u_core.u_config_regs._1954_", "u_core.u_config_regs._1955_",
  "u_core.u_config_regs._1956_", "u_core.u_config_regs._1957_", "u_core.u_config_regs._1958_",
  "u_core.u_config_regs._1959_", "u_core.u_config_regs._1960_", "u_core.u_config_regs._1961_",
  "u_core.u_config_regs._1962_", "u_core.u_config_regs._1963_", "u_core.u_config_regs._1964_",
  "u_core.u_config_regs._1965_", "u_core.u_config_regs._1966_", "u_core.u_config_regs._1967_",
  "u_core.u_config_regs._1968_", "u_core.u_config_regs._1969_", "u_core.u_config_regs._1970_",
  "u_core.u_config_regs._1971_", "u_core.u_config_regs._1972_", "u_core.u_config_regs._1973_",
  "u_core.u_config_regs._1974_", "u_core.u_config_regs._1975_", "u_core.u_config_regs._1976_",
  "u_core.u_config_regs._1977_", "u_core.u_config_regs._1978_", "u_core.u_config_regs._1979_",
  "u_core.u_config_regs._1980_", "u_core.u_config_regs._1981_", "u_core.u_config_regs._1982_",
  "u_core.u_config_regs._1983_", "u_core.u_config_regs._1984_", "u_core.u_config_regs._1985_",
  "u_core.u_config_regs._1986_", "u_core.u_config_regs._1987_", "u_core.u_config_regs._1988_",
  "u_core.u_config_regs._1989_", "u_core.u_config_regs._1990_", "u_core.u_config_regs._1991_",
  "u_core.u_config_regs._1992_", "u_core.u_config_regs._1993_", "u_core.u_config_regs._1994_",
  "u_core.u_config_regs._1995_", "u_core.u_config_regs._1996_", "u_core.u_config_regs._1997_",
  "u_core.u_config_regs._1998_", "u_core.u_config_regs._1999_", "u_core.u_config_regs._2000_",
  "u_core.u_config_regs._2001_", "u_core.u_config_regs._2002_", "u_core.u_config_regs._2003_",
  "u_core.u_config_regs._2004_", "u_core.u_config_regs._2005_", "u_core.u_config_regs._2006_",
  "u_core.u_config_regs._2007_", "u_core.u_config_regs._2008_", "u_core.u_config_regs._2009_",
  "u_core.u_config_regs._2010_", "u_core.u_config_regs._2012_", "u_core.u_config_regs._2013_",
  "u_core.u_config_regs._2014_", "u_core.u_jtag_tap._187_", "u_core.u_jtag_tap._188_",
  "u_core.u_jtag_tap._189_", "u_core.u_jtag_tap._190_", "u_core.u_jtag_tap._191_",
  "u_core.u_jtag_tap._194_", "u_core.u_jtag_tap._251_", "u_core.u_jtag_tap._252_",
  "u_core.u_jtag_tap._253_", "u_core.u_jtag_tap._254_", "u_core.u_jtag_tap._255_",
  "u_core.u_jtag_tap._256_", "u_core.u_jtag_tap._257_", "u_core.u_jtag_tap._258_",
  "u_core.u_jtag_tap._259_", "u_core.u_jtag_tap._260_", "u_core.u_jtag_tap._261_",
  "u_core.u_jtag_tap._262_", "u_core.u_jtag_tap._264_", "u_core.u_jtag_tap._265_",
  "u_core.u_jtag_tap._266_", "u_core.u_jtag_tap._267_", "u_core.u_jtag_tap._268_",
  "u_core.u_jtag_tap._270_", "u_core.u_jtag_tap._271_", "u_core.u_jtag_tap._272_",
  "u_core.u_jtag_tap._273_", "u_core.u_jtag_tap._274_", "u_core.u_jtag_tap._275_",
  "u_core.u_jtag_tap._276_", "u_core.u_jtag_tap._277_", "u_core.u_jtag_tap._278_",
  "u_core.u_jtag_tap._279_", "u_core.u_jtag_tap._280_", "u_core.u_jtag_tap._281_",
  "u_core.u_jtag_tap._282_", "u_core.u_jtag_tap._283_", "u_core.u_jtag_tap._284_",
  "u_core.u_jtag_tap._285_", "u_core.u_jtag_tap._286_", "u_core.u_jtag_tap._287_",
  "u_core.u_jtag_tap._288_", "u_core.u_jtag_tap._289_", "u_core.u_jtag_tap._290_",
  "u_core.u_jtag_tap._291_", "u_core.u_jtag_tap._292_", "u_core.u_jtag_tap._293_",
  "u_core.u_jtag_tap._294_", "u_core.u_jtag_tap._295_", "u_core.u_jtag_tap._296_",
  "u_core.u_jtag_tap._297_", "u_core.u_jtag_tap._298_", "u_core.u_jtag_tap._299_",
  "u_core.u_jtag_tap._300_", "u_core.u_jtag_tap._301_", "u_core.u_jtag_tap._302_",
  "u_core.u_jtag_tap._303_", "u_core.u_jtag_tap._304_", "u_core.u_jtag_tap._305_",
  "u_core.u_jtag_tap._306_", "u_core.u_jtag_tap._307_", "u_core.u_jtag_tap._308_",
  "u_core.u_jtag_tap._311_", "u_core.u_jtag_tap._312_", "u_core.u_jtag_tap._313_",
  "u_core.u_jtag_tap._314_", "u_core.u_jtag_tap._315_", "u_core.u_jtag_tap._316_",
  "u_core.u_jtag_tap._317_", "u_core.u_jtag_tap._318_", "u_core.u_jtag_tap._319_",
  "u_core.u_jtag_tap._320_", "u_core.u_jtag_tap._321_", "u_core.u_jtag_tap._322_",
  "u_core.u_jtag_tap._323_", "u_core.u_jtag_tap._324_", "u_core.u_jtag_tap._325_",
  "u_core.u_jtag_tap._326_", "u_core.u_jtag_tap._327_", "u_core.u_jtag_tap._328_",
  "u_core.u_jtag_tap._329_", "u_core.u_jtag_tap._330_", "u_core.u_jtag_tap._331_",
  "u_core.u_jtag_tap._332_", "u_core.u_jtag_tap._333_", "u_core.u_jtag_tap._334_",
  "u_core.u_jtag_tap._335_", "u_core.u_jtag_tap._336_", "u_core.u_jtag_tap._337_",
  "u_core.u_jtag_tap._338_", "u_core.u_jtag_tap._339_", "u_core.u_jtag_tap._340_",
  "u_core.u_jtag_tap._341_", "u_core.u_jtag_tap._342_", "u_core.u_jtag_tap._354_",
  "u_core.u_timebase._187_", "u_core.u_timebase._188_", "u_core.u_timebase._189_",
  "u_core.u_timebase._205_", "u_core.u_timebase._206_", "u_core.u_timebase._207_",
  "u_core.u_timebase._208_", "u_core.u_timebase._209_", "u_core.u_timebase._210_",
  "u_core.u_timebase._211_", "u_core.u_timebase.prescale[0]$_DFF_PN0_",
  "u_core.u_timebase.prescale[1]$_DFF_PN0_", "u_core.u_timebase.prescale[2]$_DFF_PN0_",
  "u_core.u_timebase.prescale[3]$_DFF_PN0_"
]
reason = "the old cones of the time gate's enable, the register read data and the TAP's data register, and the prescaler, which the new RTL no longer has"

# The ECO's own targets, from its plan: the patch sweeps 476 cells and copies 805, and adds 64
# registers, one leaf buffer for each 8 of them, 4 lockup latches with their ties and 324 spare
# cells. The rest of cells_added allows 400 repair and hold buffers, against the 95 that the swept
# cones held. Nets rerouted allow the patch's own nets and the router's moves around them.
[[goal]]
figure = "cells_added"
max = 1620

[[goal]]
figure = "cells_removed"
max = 476

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

# the pad ring's cells are in the flow platform's I/O LEF, which the layout was made with
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "caisson_125" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "caisson_125" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "caisson_125" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { GRADE = "caisson_125" }

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]
vars = { GRADE = "caisson_125" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "test_mode"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds both test inputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitcher puts between branches of a chain, open while the launching clock is low"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["u_core.u_timebase.u_pps_sync.stage1"]
reason = "pulse per second from outside, asynchronous, sampled by the core clock through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_mosi", "spi_cs_n"]
reason = "SPI pins from outside, asynchronous, oversampled by the core clock through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.mbist_start_request", "u_core.u_mbist_ctrl.done", "u_core.u_mbist_ctrl.refused", "u_core.u_mbist_ctrl.running", "u_core.u_rx_fifo_a.write_gray", "u_core.u_rx_fifo_b.write_gray"]
reason = "single-bit levels between the TAP and the core, and the Gray-coded write pointers of the CDC FIFOs, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo_a.g_entry*.stored", "u_core.u_rx_fifo_b.g_entry*.stored"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist_ctrl.fail_address_out", "u_core.u_mbist_ctrl.fail_macro", "u_core.u_mbist_ctrl.pass"]
reason = "MBIST result, held stable from the cycle done is set, captured by the TAP only once the synchronized done is seen"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist", "tap"]
from = ["rst_n", "trst_n", "u_core.u_config_regs.soft_reset_a", "u_core.u_config_regs.soft_reset_b", "u_core.u_rmii_a_reset_sync.u_sync.stage2", "u_core.u_rmii_b_reset_sync.u_sync.stage2"]
reason = "chip reset, TAP reset and port soft resets, each asserted asynchronously and released through reset_sync in its domain"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "trst_n"]
reason = "in the test modes every reset_sync passes the rst_n pad straight through and the soft resets are gated off, so rst_n is a static test input"

# The core supplies are fed where each supply pad's strap leaves the pad. The kit's VDD and VSS
# pad cells hide the path from their bond pad to that rail, so the feed stays where the pad hands
# the rail over, and the pads themselves are not part of the drop. IOVDD and IOVSS are fed at
# their terminals on the bond pads of their five pads each.
# Line-rate power is measured over 1 ms of the workload's traffic. The run's one write of
# TICK_INCREMENT moves the traffic 4.2 us later than in release 1.3 at both periods, to its first
# completion at 357.2 us and its last at 1,378.4 us, and the window moves with it.
[power]
from_ns = 364200.0
to_ns = 1364200.0
sources.VDD = [["TopMetal2", 2080.07, 579.1], ["TopMetal2", 2080.07, 1636.0], ["TopMetal2", 362.0, 317.8], ["TopMetal2", 1993.0, 317.8], ["TopMetal2", 319.93, 739.1], ["TopMetal2", 319.93, 1636.0]]
sources.VSS = [["TopMetal2", 2070.82, 716.0], ["TopMetal2", 2070.82, 1819.1], ["TopMetal1", 463.36, 327.05], ["TopMetal1", 1903.36, 327.05], ["TopMetal2", 329.18, 859.1], ["TopMetal2", 329.18, 1756.0]]

[[timing.macro_pin]]
name = ["u_pad_host_clk/pad", "u_pad_host_valid/pad", "u_pad_host_data_*/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "the outside pins of the output pads drive the board's 5 pF, above the pads' Liberty limits of 2.1 pF and 1.2 ns though within their timing tables"

# the extra rules run on one core for over an hour on this die; a release leaves them out too
[decks]
extra_rules = false
