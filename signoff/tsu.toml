include = "signoff/tsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tsu/synth.v"
odb = "build/tsu/final.odb"
gds = "build/tsu/final.gds"

[[macro]]
name = "fakeram_256x64"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after floorplan and global placement"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pins drive the resets directly in shift"

[[crossing]]
scheme = "synchroniser"
from = ["config_node.start_handshake.start_request", "config_node.start_handshake.core_acknowledge",
        "config_node.status_handshake.core_request", "config_node.status_handshake.ring_acknowledge"]
gated_by = ["core_rst", "ring_rst"]
reason = "four-phase request and acknowledge of the start and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["config_node.ring_node.config_*", "config_node.status_handshake.core_snapshot"]
reason = "job fields and status snapshot, held while the request is up and captured on the synchronized request"

# Outline frozen at RTL freeze

[[goal]]
figure = "die_width_um"
min = 204.443
max = 204.445

[[goal]]
figure = "die_height_um"
min = 136.079
max = 136.081

# Power

[power]
workload = "test=workload"
