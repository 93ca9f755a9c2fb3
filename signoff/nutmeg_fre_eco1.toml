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

# Only the patch may differ from the released layout. Fillers under the new
# cells and the gates that the patch left without loads are the removed
# cells; both lists are written by the ECO (eco1_fillers_removed.txt,
# eco1_swept.txt).
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER*", "ECO1_SWEPT"]
reason = "fillers under the patch's cells are removed and the rows filled again; the released cone gates that the patch leaves without loads are swept"

# the patch's own bounds: the copied cones and their repair, no moved cell,
# and the nets of a trial's incremental route
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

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
