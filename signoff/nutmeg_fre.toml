include = "signoff/nutmeg_fre.limits.toml"
design = "design.json"
patience = 4

# the flow's results, synthesis in the base variant and the released layout
# in the eco variant; -D base=... -D results=... point at another run
[vars]
base = "build/flow/results/asap7/nutmeg_fre/base"
results = "build/flow/results/asap7/nutmeg_fre/eco"

# power and drop at full load: the workload run's sustained window
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the platform's views; the models are the project's own, on the LEF pins
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.v"]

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
reason = "written only as the acknowledge rises and held until it next rises, a core reset included, captured under the synchronized acknowledge"
