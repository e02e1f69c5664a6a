include = "signoff/vireo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/vireo/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vireo/eco/6_final.odb"
gds = "build/gds/vireo.gds"

# CORNER VIEWS OF THE PADS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# DECKS
# The extra IHP rule sets ran for over two and a half hours on this 2.6 mm die
# without ending (run 08), where the main deck and the density rules take
# about an hour. They are left out as at a release.
[decks]
extra_rules = false

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vireo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vireo_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vireo_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vireo_mbist.sdc"]

# OUTPUT PADS AT THE BOARD LOAD
[[timing.macro_pin]]
name = ["u_pad_vec_ready/pad", "u_pad_spi_miso/pad", "u_pad_head_clk/pad", "u_pad_head_frame/pad",
        "u_pad_head_data_0/pad", "u_pad_head_data_1/pad", "u_pad_head_data_2/pad", "u_pad_head_data_3/pad",
        "u_pad_laser_clk/pad", "u_pad_laser_fire/pad",
        "u_pad_laser_delay_0/pad", "u_pad_laser_delay_1/pad", "u_pad_laser_delay_2/pad", "u_pad_laser_delay_3/pad",
        "u_pad_laser_delay_4/pad", "u_pad_laser_delay_5/pad", "u_pad_laser_delay_6/pad"]
reason = "the board loads every output with 10 pF; the 30 mA pad's Liberty limit is 2.63 pF although its delay tables reach 30 pF, so each outside pin is held to its tables' range"

# SCAN PORTS
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in at floorplan, before the grid, so the functional mode holds both test pins low"

# PORT BUDGETS THE LIMITS LEAVE OPEN
# vec_ready is sampled by the host at the next vec_clk edge.
[[timing.port]]
name = "vec_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 9.0]

# SHIFT
# Each chain's scan-in and scan-out are timed once per shift period from the
# clk edge at the pin on which the chain's group shifts: scan-in changes from
# 5 to 15 ns after it and scan-out is strobed from 20 to 25 ns after it.
[[timing.port]]
name = ["vec_data[0]", "vec_data[1]", "vec_data[2]", "vec_data[3]", "vec_data[4]", "vec_data[5]", "vec_data[6]", "vec_data[7]"]
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["head_data[0]", "head_data[1]", "head_data[2]", "head_data[3]", "laser_delay[0]", "laser_delay[1]", "laser_delay[2]", "laser_delay[3]"]
modes = ["shift"]
output_ns = [8.333, 13.333]

# The other pins are held or not compared in shift; their windows are those
# of capture.

# CAPTURE
# With clk stopped after the last shift pulse, the tester changes the inputs
# from 1.5 to 3.5 ns after the end of the first stopped period and strobes the
# outputs from 2.2 to 3.2 ns after the end of the fourth.
[[timing.port]]
name = "vec_data*"
modes = ["shift", "capture"]
input_ns = [1.5, 3.5]

[[timing.port]]
name = "vec_valid"
modes = ["shift", "capture"]
input_ns = [1.5, 3.5]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift", "capture"]
input_ns = [1.5, 3.5]

[[timing.port]]
name = "spi_mosi"
modes = ["shift", "capture"]
input_ns = [1.5, 3.5]

[[timing.port]]
name = "head_*"
modes = ["shift", "capture"]
output_ns = [-3.2, -2.2]

[[timing.port]]
name = "laser_*"
modes = ["shift", "capture"]
output_ns = [-3.2, -2.2]

[[timing.port]]
name = "vec_ready"
modes = ["shift", "capture"]
output_ns = [-3.2, -2.2]

[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
output_ns = [-3.2, -2.2]

# BOARD DRIVERS
# The board's drivers are modelled by a medium buffer at every input pad.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "vec_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_*"
driver = "sg13g2_buf_4"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "mbist_collar"
text = ["else if (read_capture & mismatch)"]
reason = "the sticky fail is set only when an SRAM returns wrong data. The bench runs fault-free SRAM models and may not reach inside the design to corrupt one."

[[coverage.exclude]]
module = "intake_root"
text = ["(top >= 6'd49) ? 3'd7 :", "(top >= 6'd36) ? 3'd6 :"]
reason = "the squared length is at most 2 * (2^20 - 1)^2 + (2^16 - 1)^2, which is below 33 * 2^36, so the top six bits never exceed 32 and the top root digit never reaches 6 or 7"

# FUNCTIONAL WORKLOAD
# The densest stream gives the activity for power and IR drop. The supply nets
# are fed at their block pins on the bond pads of the ten core supply pads.
[power]
mode = "func"
workload = "test=workload"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vec_fifo.wr_gray", "u_core.u_vec_fifo.rd_gray", "u_core.u_vec_fifo.rd_bin[3]",
        "u_core.u_cfg_regs.flush_q", "u_core.u_cfg_regs.vec_clear_q", "u_core.u_cfg_regs.vec_open_q",
        "u_core.u_spi_slave.wr_toggle_q", "u_core.u_spi_slave.rd_toggle_q"]
reason = "FIFO pointers in Gray code (the top bit of the read pointer equals its binary count's and synthesis keeps one flop for both); three level bits from registers into vec_clk, the FIFO's write clear, the receiver's clear and the port-open level (the port-open bit is formed from the CONTROL bits' next values and the clears from their present values, so for one clk cycle after a CONTROL write both can be set, and the receiver opens only while its clear is low, so that cycle opens nothing); SPI write and read request toggles into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vec_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read in clk only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.wr_addr_q", "u_core.u_spi_slave.wr_data_q", "u_core.u_spi_slave.rd_addr_q"]
reason = "hand-off registers held from the SPI edge that toggles the request until the core has taken the request through its synchroniser"

[[crossing]]
scheme = "other"
from = ["u_core.u_cfg_regs.rd_data_q"]
reason = "read data, loaded in clk within four cycles of the read request and held; the SPI side shifts it out only after the dummy byte, eight SCLK periods (320 ns) later"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_core_reset.*", "u_core.u_clk_rst.u_vec_reset.*"]
modes = ["func", "mbist"]
reason = "chip reset into the clk and vec_clk reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the SPI domain is cleared by rst_n directly, since spi_sclk runs only during transfers; the host releases rst_n before it lowers spi_cs_n, and the release is timed as recovery against the first SCLK edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset synchronizers are bypassed and the tester's rst_n clears every flop directly; the tester changes rst_n only while the clocks are stopped"
