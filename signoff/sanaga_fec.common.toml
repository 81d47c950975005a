# Settings of the top that its release and its ECOs share

# The top holds 9.8 mm2 and the four slices, so its tools get three times
# their usual time.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/sanaga_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanaga_fec.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "fec_slice"
lef = "build/fec_slice/final/fec_slice.lef"
gds = "build/fec_slice/final/fec_slice.gds"
lib = { slow = "build/fec_slice/final/fec_slice_slow.lib", typical = "build/fec_slice/final/fec_slice_typ.lib", fast = "build/fec_slice/final/fec_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after placement"

# The kit's extra rules run at the top too, though they add about half an
# hour to the deck run on this die.
[decks]
extra_rules = true

[power]
workload = "test=workload"

# Repair rate of every block inside the envelope (interface specification, section Throughput)
[[goal]]
figure = "bench_envelope_repair_cycles_per_beat"
max = 4.0

# APB inputs that the slave reads nothing from
[[allow]]
what = "unread_input"
names = ["s_apb_paddr[0]", "s_apb_paddr[1]", "s_apb_pprot"]
reason = "registers are word-aligned and PPROT is ignored (interface specification, section Ports)"

[[allow]]
what = "unread_input"
names = ["s_apb_penable"]
reason = "the slave takes PSEL in its idle state as the setup phase and answers in the next cycle; the protocol makes that the access phase, which an assertion of the APB slave checks in the testbench"

# Crossings between core_clk and apb_clk (plan, section Clocks; configuration
# unit document, section Clock crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_apb.request", "u_apb_regs.u_core.acknowledge"]
reason = "the four-phase request and acknowledge levels, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_apb.u_held_request.q"]
reason = "held data of a request: loaded only as the request rises and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core.u_answer.q"]
reason = "the core's answer: held until the acknowledge falls and read by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in both domains; the shift mode holds them at 1"
