include = "signoff/nutmeg_fre_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 4

# ECO 1 on release 1.1: the patched RTL synthesised with the frozen settings
# (eco1_synth), the patch on the released layout (eco1), and the released
# layout itself (eco) as the frozen start; -D ... points at another run
[vars]
synth = "build/flow/results/asap7/nutmeg_fre/eco1_synth"
results = "build/flow/results/asap7/nutmeg_fre/eco1"
release = "build/flow/results/asap7/nutmeg_fre/eco"

# power and drop at full load: the workload run's sustained window
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Only the patch may differ from the released layout. The removed cells are
# the 69 gates of the released cones that the patch left without loads
# (listed by the ECO in eco1_swept.txt). The fillers removed under the new
# cells (eco1_fillers_removed.txt) are not listed: the frozen check does not
# count fillers, and a name that matches no change fails it.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_056357_", "_056365_", "_056369_", "_056373_", "_056377_", "_056382_",
    "_056386_", "_056390_", "_056394_", "_056398_", "_056401_", "_056402_",
    "_056406_", "_056410_", "_056414_", "_056419_", "_056424_", "_056425_",
    "_056426_", "_056429_", "_056430_", "_056433_", "_056434_", "_056435_",
    "_056436_", "_056437_", "_056438_", "_056439_", "_056440_", "_056441_",
    "_056442_", "_056443_", "_056444_", "_056445_", "_056446_", "_056447_",
    "_056448_", "_056449_", "_056451_", "_056452_", "_056454_", "_056455_",
    "_056456_", "_056458_", "_056459_", "_056460_", "_056461_", "_056462_",
    "_056463_", "_056464_", "_056465_", "_056466_", "_056467_", "_056468_",
    "_056469_", "_056470_", "_056471_", "_056472_", "_056473_", "_056474_",
    "_056475_", "_056476_", "_056477_", "_104254_", "_104255_", "_104256_",
    "_105165_", "hold9248", "place5053",
]
reason = "the released cone gates that the patch leaves without loads are swept; fillers under the new cells are removed and the rows filled again"

# The patch's own bounds. The plan estimated 60 to 100 cells; the copied
# cones are 145 cells (ABC maps each threshold bit's select as three or four
# cells), repair adds 11 slew buffers and 43 hold buffers (the settings
# gate's branch is 72 ps later than the staging branch), 199 in all before
# routing (pre-route check of the repaired database), and the bound leaves
# room for the router's antenna diodes. The removed cells are the 69 swept
# gates: the frozen check does not count fillers.
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_removed"
max = 69

[[goal]]
figure = "cells_moved"
max = 0

# The incremental route of run 16 destroyed the wires of 431 changed nets,
# and the frozen check counted 870 nets with other wiring afterwards: the
# detailed router also moves its neighbours' wires.
[[goal]]
figure = "nets_rerouted"
max = 1000

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the platform's views; the models are the project's own, on the LEF pins
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco1/src/rtl/macros/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout; the RTL ties scan_out low"

# ring to core: four-phase handshake. Registers go by their names in the
# netlist (the RTL's register names; the payloads' outputs are the
# request_payload and response_payload ports of the two units).
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q"]
reason = "the ring's request level, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_q"]
reason = "the core's acknowledge level"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_payload_q"]
to = ["u_bridge.captured"]
reason = "held stable while the request is high, captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer"]
to = ["u_ring.answer_data", "u_ring.answer_refused"]
reason = "held stable while the acknowledge is high, captured under the synchronized acknowledge"
