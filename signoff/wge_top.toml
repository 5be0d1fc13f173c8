include = ["signoff/wge_top.limits.toml", "signoff/wge_top.power.toml"]
design = "design.json"

[files]
synth = "build/wge_top/results/asap7/wge_top/base/1_2_yosys.v"
odb = "build/wge_top/results/asap7/wge_top/base/6_final.odb"
gds = "build/wge_top/results/asap7/wge_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wge_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_top.shift.sdc"]

# The reference keeps running in shift mode while the test clamp holds the
# PLL in reset, so ref_clk is a shift-mode clock here with its functional
# figures. The locked limits name it for the functional mode only and bind
# only what they name, so this added mode is allowed.
[[timing.clock]]
name = ["ref_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[macro]]
name = "npu_pll"
lef = "ip/npu_pll/npu_pll.lef"
lib = { slow = "ip/npu_pll/npu_pll_ss.lib", typical = "ip/npu_pll/npu_pll_tt.lib", fast = "ip/npu_pll/npu_pll_ff.lib" }
model = ["ip/npu_pll/npu_pll.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "wge_tile"
lef = "build/wge_tile/results/asap7/wge_tile/base/wge_tile.lef"
gds = "build/wge_tile/results/asap7/wge_tile/base/6_final.gds"
lib = { slow = "build/wge_tile/results/asap7/wge_tile/base/wge_tile_ss.lib", typical = "build/wge_tile/results/asap7/wge_tile/base/wge_tile_tt.lib", fast = "build/wge_tile/results/asap7/wge_tile/base/wge_tile_ff.lib" }
report = "build/signoff/wge_tile/report.json"

[[macro]]
name = "wge_dequant"
lef = "build/wge_dequant/results/asap7/wge_dequant/base/wge_dequant.lef"
gds = "build/wge_dequant/results/asap7/wge_dequant/base/6_final.gds"
lib = { slow = "build/wge_dequant/results/asap7/wge_dequant/base/wge_dequant_ss.lib", typical = "build/wge_dequant/results/asap7/wge_dequant/base/wge_dequant_tt.lib", fast = "build/wge_dequant/results/asap7/wge_dequant/base/wge_dequant_ff.lib" }
report = "build/signoff/wge_dequant/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, between the retiming flops of each scan port pair, which the RTL wires straight to each other for the top's own chains"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ring_registers.core_request", "u_ring_node.u_core_registers.acknowledge", "u_ring_node.u_ring_registers.engine_reset", "u_ring_node.u_ring_registers.clock_stop"]
to = ["u_ring_node.u_core_registers.u_request_sync.meta", "u_ring_node.u_acknowledge_sync.meta", "u_clocking.u_core_reset.u_engine_reset_sync.meta", "u_clocking.u_lock_qualifier.u_stop_sync.meta"]
reason = "Each is a level from a single register, taken through a two-flop synchronizer in the receiving domain. Request and acknowledge form a four-phase handshake, and the engine reset bit and clock_stop are register levels that a ring write sets and a later write or a reset clears."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clocking.u_core_reset.u_reset_sync.meta", "u_clocking.u_core_reset.u_reset_sync.released", "u_clocking.u_ring_pll_reset_sync.meta", "u_clocking.u_ring_pll_reset_sync.released", "u_clocking.u_lock_qualifier.u_lock_sync.meta", "u_clocking.u_lock_qualifier.u_lock_sync.released"]
reason = "rst_n is asynchronous. It reaches the core, PLL_CTRL and the lock qualifier through reset synchronizers on the core clock, the ring clock and the PLL output, each asserted at once and released after two edges."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_clocking.u_ring_reset_sync.meta", "u_clocking.u_ring_reset_sync.released"]
reason = "ring_rst_n is asynchronous and reaches the ring logic through a reset synchronizer on the ring clock, asserted at once and released after two ring edges."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_scan_ports.gen_bit*.u_in_flop"]
reason = "The scan inputs carry no data in the functional mode, which holds scan_en at 0, and the constraints bound them like an asynchronous input. Each reaches only its retiming flop, whose output goes only to the scan input of its chain's first scan flop, and scan_en at 0 keeps that flop on its functional input, so a value that the retiming flop takes while its input moves reaches no other register. make check-scan-isolation proves that structure on the final netlists."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core_registers.read_data"]
to = ["u_ring_node.u_ring_registers.response_data"]
reason = "Read data is loaded in the core access that raises the acknowledge and is held until the next access. The ring takes it only once the synchronized acknowledge is high."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_ring_registers.core_request_data", "u_ring_node.u_ring_registers.core_request_write"]
to = ["u_ring_node.u_core_registers.frame_error_q", "u_ring_node.u_core_registers.scratch"]
reason = "Write data and direction are loaded a ring cycle before the request rises and are held until the request has fallen. The core uses them only in the access cycle, when the synchronized request is high and the acknowledge still low."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_ring_registers.core_request_address"]
to = ["u_ring_node.u_core_registers.frame_error_q", "u_ring_node.u_core_registers.read_data", "u_ring_node.u_core_registers.scratch"]
reason = "The address is loaded a ring cycle before the request rises and is held until the request has fallen. The core decodes it only in the access cycle, when the synchronized request is high and the acknowledge still low."

[[crossing]]
scheme = "static"
from = ["u_ring_node.u_ring_registers.en_q"]
to = ["u_pll.EN"]
reason = "EN changes only while the PLL's RST pin is high: a write is refused while the pin is low, and rst_n raises the pin through its synchronizer before it clears EN. RST falls a ring cycle after a write at the earliest, so the PLL never runs while EN moves."

[[crossing]]
scheme = "static"
from = ["u_ring_node.u_ring_registers.pll_div"]
to = ["u_pll.DIV"]
reason = "DIV changes only while the PLL's RST pin is high: a write is refused while the pin is low, and rst_n raises the pin through its synchronizer before it clears DIV. RST falls a ring cycle after a write at the earliest, so the PLL never runs while DIV moves."

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK", "u_clocking.u_lock_qualifier.qualified_q"]
to = ["u_clocking.u_status_sync.meta"]
gated_by = ["u_pll.LOCK"]
reason = "LOCK and the lock qualifier reach PLL_STATUS through a two-flop synchronizer on the ring clock. The qualifier's bit is its flop ANDed with LOCK and the inverted RST pin, which act on it only as clears."

[[crossing]]
scheme = "reset"
from = ["u_ring_node.u_ring_registers.rst_q", "u_clocking.u_ring_pll_reset_sync.released", "u_pll.LOCK"]
to = ["u_clocking.u_lock_qualifier.u_lock_sync.meta", "u_clocking.u_lock_qualifier.u_lock_sync.released"]
reason = "The RST pin and LOCK clear the lock qualifier asynchronously, and its reset synchronizer on the PLL output releases that clear after two edges."

[[crossing]]
scheme = "other"
from = ["rst_n", "u_ring_node.u_ring_registers.rst_q", "u_clocking.u_ring_pll_reset_sync.released", "u_pll.LOCK"]
to = ["u_clocking.u_lock_qualifier.lock_count", "u_clocking.u_lock_qualifier.qualified_q", "u_clocking.u_lock_qualifier.core_ready"]
reason = "The lock count, the qualifier and core readiness share the asynchronous clear of the lock synchronizer. When it is released they load 0 for two edges, because the synchronizer's output is still low and readiness follows the qualifier flop, so a release near an edge cannot leave them in another state."

[[crossing]]
scheme = "other"
from = ["u_ring_node.u_ring_registers.rst_q", "u_clocking.u_ring_pll_reset_sync.released", "u_pll.LOCK"]
to = ["u_clocking.u_lock_gate.u_icg.ENA", "u_pll.RST"]
reason = "These terms can only close the lock gate, because the qualifier flop is held clear while RST is high or LOCK is low and sets only through the lock synchronizer and count. RST rises only after the qualifier has been seen clear in the ring domain, or with rst_n, which clears the qualifier at the same moment, and it falls a ring cycle after any change of DIV or EN."

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_lock_qualifier.core_ready"]
to = ["u_clocking.u_core_ready_sync.meta"]
reason = "Core readiness is one register of the lock qualifier, the released core reset ANDed with the qualifier flop on the PLL output, and reaches the ring's request sequencer through a two-flop synchronizer on the ring clock."
