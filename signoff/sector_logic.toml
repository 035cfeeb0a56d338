include = "signoff/sector_logic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sector_logic.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits these inputs to a 0.04 ns transition, which no sky130_fd_sc_hd driver meets at the slow corner; the layout holds every SRAM input to the project's 0.2 ns (make check-sram-slew), and sign-off judges them at the SDC's limit"

# clock domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request"]
reason = "ring request into core_clk through u_config.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ack", "u_config.core_ready"]
reason = "acknowledge and core ready into ring_clk through u_ring_node.u_ack_sync and u_ring_node.u_ready_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset sampled as data by the two-stage synchronizer u_core_reset_sync, so it asserts and releases at a core_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset sampled as data by the two-stage synchronizer u_ring_reset_sync, so it asserts and releases at a ring_clk edge and every ring output changes only after one"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write", "u_ring_node.ring_address", "u_ring_node.ring_write_data"]
reason = "command, address and data are held while the request is high, and the core copies them under the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_read_data", "u_config.core_error"]
reason = "read data and error are held while the acknowledge is high, and the ring node loads them only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high each reset bypasses its synchronizer and comes straight from its port, which the tester holds inactive"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and scan_en is low in functional use"

# power

# clock network power at tt on the sustained workload, 25% below the 19.32 mW
# of release 2.0

[[goal]]
figure = "clock_power_mw"
max = 14.5

[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# feed points at the west and east ends of the met5 straps, written by make power-sources from the floorplan
sources.VPWR = [
  ["met5", 1.600, 2948.480],
  ["met5", 1791.020, 2948.480],
  ["met5", 1.600, 2839.680],
  ["met5", 1791.020, 2839.680],
  ["met5", 1.600, 2730.880],
  ["met5", 1791.020, 2730.880],
  ["met5", 1.600, 2622.080],
  ["met5", 1791.020, 2622.080],
  ["met5", 1.600, 2513.280],
  ["met5", 1791.020, 2513.280],
  ["met5", 1.600, 2404.480],
  ["met5", 1791.020, 2404.480],
  ["met5", 1.600, 2295.680],
  ["met5", 1791.020, 2295.680],
  ["met5", 1.600, 2186.880],
  ["met5", 1791.020, 2186.880],
  ["met5", 1.600, 2078.080],
  ["met5", 1791.020, 2078.080],
  ["met5", 1.600, 1969.280],
  ["met5", 1791.020, 1969.280],
  ["met5", 1.600, 1860.480],
  ["met5", 1791.020, 1860.480],
  ["met5", 1.600, 1751.680],
  ["met5", 1791.020, 1751.680],
  ["met5", 1.600, 1642.880],
  ["met5", 1791.020, 1642.880],
  ["met5", 1.600, 1534.080],
  ["met5", 1791.020, 1534.080],
  ["met5", 1.600, 1425.280],
  ["met5", 1791.020, 1425.280],
  ["met5", 1.600, 1316.480],
  ["met5", 1791.020, 1316.480],
  ["met5", 1.600, 1207.680],
  ["met5", 1791.020, 1207.680],
  ["met5", 1.600, 1098.880],
  ["met5", 1791.020, 1098.880],
  ["met5", 1.600, 990.080],
  ["met5", 1791.020, 990.080],
  ["met5", 1.600, 881.280],
  ["met5", 1791.020, 881.280],
  ["met5", 1.600, 772.480],
  ["met5", 1791.020, 772.480],
  ["met5", 1.600, 663.680],
  ["met5", 1791.020, 663.680],
  ["met5", 1.600, 554.880],
  ["met5", 1791.020, 554.880],
  ["met5", 1.600, 446.080],
  ["met5", 1791.020, 446.080],
  ["met5", 1.600, 337.280],
  ["met5", 1791.020, 337.280],
  ["met5", 1.600, 228.480],
  ["met5", 1791.020, 228.480],
  ["met5", 1.600, 119.680],
  ["met5", 1791.020, 119.680],
]
sources.VGND = [
  ["met5", 1.600, 2894.080],
  ["met5", 1791.020, 2894.080],
  ["met5", 1.600, 2785.280],
  ["met5", 1791.020, 2785.280],
  ["met5", 1.600, 2676.480],
  ["met5", 1791.020, 2676.480],
  ["met5", 1.600, 2567.680],
  ["met5", 1791.020, 2567.680],
  ["met5", 1.600, 2458.880],
  ["met5", 1791.020, 2458.880],
  ["met5", 1.600, 2350.080],
  ["met5", 1791.020, 2350.080],
  ["met5", 1.600, 2241.280],
  ["met5", 1791.020, 2241.280],
  ["met5", 1.600, 2132.480],
  ["met5", 1791.020, 2132.480],
  ["met5", 1.600, 2023.680],
  ["met5", 1791.020, 2023.680],
  ["met5", 1.600, 1914.880],
  ["met5", 1791.020, 1914.880],
  ["met5", 1.600, 1806.080],
  ["met5", 1791.020, 1806.080],
  ["met5", 1.600, 1697.280],
  ["met5", 1791.020, 1697.280],
  ["met5", 1.600, 1588.480],
  ["met5", 1791.020, 1588.480],
  ["met5", 1.600, 1479.680],
  ["met5", 1791.020, 1479.680],
  ["met5", 1.600, 1370.880],
  ["met5", 1791.020, 1370.880],
  ["met5", 1.600, 1262.080],
  ["met5", 1791.020, 1262.080],
  ["met5", 1.600, 1153.280],
  ["met5", 1791.020, 1153.280],
  ["met5", 1.600, 1044.480],
  ["met5", 1791.020, 1044.480],
  ["met5", 1.600, 935.680],
  ["met5", 1791.020, 935.680],
  ["met5", 1.600, 826.880],
  ["met5", 1791.020, 826.880],
  ["met5", 1.600, 718.080],
  ["met5", 1791.020, 718.080],
  ["met5", 1.600, 609.280],
  ["met5", 1791.020, 609.280],
  ["met5", 1.600, 500.480],
  ["met5", 1791.020, 500.480],
  ["met5", 1.600, 391.680],
  ["met5", 1791.020, 391.680],
  ["met5", 1.600, 282.880],
  ["met5", 1791.020, 282.880],
  ["met5", 1.600, 174.080],
  ["met5", 1791.020, 174.080],
  ["met5", 1.600, 65.280],
  ["met5", 1791.020, 65.280],
]
