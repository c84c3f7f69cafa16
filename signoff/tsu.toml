include = "signoff/tsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tsu/synth.v"
odb = "build/tsu/final.odb"
gds = "build/tsu/final.gds"

[[macro]]
name = "fakeram_256x64"

# Unused port bits

[[allow]]
what = "unread_input"
names = ["fac_data[224]", "fac_data[225]", "fac_data[226]", "fac_data[227]", "fac_data[228]",
         "fac_data[229]", "fac_data[230]", "fac_data[231]", "fac_data[232]", "fac_data[233]",
         "fac_data[234]", "fac_data[235]", "fac_data[236]", "fac_data[237]", "fac_data[238]",
         "fac_data[239]", "fac_data[240]", "fac_data[241]", "fac_data[242]", "fac_data[243]",
         "fac_data[244]", "fac_data[245]", "fac_data[246]", "fac_data[247]", "fac_data[248]",
         "fac_data[249]", "fac_data[250]", "fac_data[251]", "fac_data[252]", "fac_data[253]",
         "fac_data[254]", "fac_data[255]"]
reason = "bits 255:224 of a factor beat carry no slot and are ignored by definition"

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

[[crossing]]
scheme = "other"
from = ["config_node.ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out[8] comes from the last ring_clk flop of chain 8, which the stitcher picks among the ring node's flops by placement, and carries no data in func, where scan_en is held low"

# Power

[power]
workload = "test=workload"
