include = "signoff/link_sync_compact.limits.toml"
design = "designs/link_sync_release21.json"
patience = 3

[files]
synth = "build/release21/flow/synth/link_sync.v"
def = "build/release21/layout/final.def"
gds = "build/release21/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1100/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/release21/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "constant_output"
names = [
  "east_data[62]", "east_data[63]", "east_data[126]", "east_data[127]", "east_data[190]", "east_data[191]", "east_data[254]", "east_data[255]",
  "east_data[318]", "east_data[319]", "east_data[382]", "east_data[383]", "east_data[446]", "east_data[447]", "east_data[510]", "east_data[511]",
  "east_data[574]", "east_data[575]", "east_data[638]", "east_data[639]", "east_data[702]", "east_data[703]", "east_data[766]", "east_data[767]",
  "east_data[830]", "east_data[831]", "east_data[894]", "east_data[895]", "east_data[958]", "east_data[959]", "east_data[1022]", "east_data[1023]",
]
reason = "bits 63:62 of every slot word are zero by the slot word format"

[[crossing]]
scheme = "synchroniser"
from = [
  "time_base.local_time_gray",
  "group_*.time_base.write_pointer_gray",
  "group_*.time_base.load_acknowledge",
  "group_*.reload_toggle",
  "group_*.train_toggle",
  "group_*.train_acknowledge",
  "group_*.lanes[*].receiver.result_toggle",
  "queue.read_pointer_gray",
  "queue.write_pointer_gray",
  "register_port.request_level",
  "register_port.acknowledge_level",
]
reason = "Gray-coded times and FIFO pointers, and the toggles and levels of the handshakes, each into a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rxa_n", "rst_rxb_n", "rst_cfg_n"]
modes = ["func"]
reason = "each raw reset clears its reset synchronizers at once and is released through their stages"

[[crossing]]
scheme = "qualified"
from = ["group_*.lanes[*].receiver.result_latency", "group_*.lanes[*].receiver.result_number"]
to = ["queue.word"]
reason = "a measured result is held in its lane until the core has seen its toggle and taken it"

[[crossing]]
scheme = "qualified"
from = ["group_*.lanes[*].receiver.result_latency", "group_*.lanes[*].receiver.result_number"]
to = ["group_*.lanes[*].held_latency", "group_*.measurement_held"]
reason = "the lane's held result for delay writes is loaded in the cycle in which the queue takes the result, while the receiver holds it behind its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["group_*.reload_number"]
to = ["group_*.time_base.load_number"]
reason = "the load number is held until its reload toggle has crossed to the receive group"

[[crossing]]
scheme = "qualified"
from = ["group_*.train_mask"]
to = ["group_*.lanes[*].receiver.armed"]
reason = "the training mask is held until its request toggle has crossed to the receive group"

[[crossing]]
scheme = "qualified"
from = ["register_port.hold_write", "register_port.hold_address", "register_port.hold_wdata"]
to = ["register_port.access_write", "register_port.access_address", "register_port.access_wdata"]
reason = "the access is held on the cfg side until its request level has crossed to the core"

[[crossing]]
scheme = "qualified"
from = ["register_file.read_data", "queue.storage[*].stored"]
to = ["register_port.cfg_rdata"]
reason = "read data is held until the acknowledge level has crossed, and a FIFO word is read only below the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow"

[frozen]
start = "build/compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """release 2.1 takes the place of release 2.0 in the chip: the ports, pin shapes and places, \
pin order and outline stay those of release 2.0, while the logic of three repairs is synthesized and every cell \
is placed again"""

# the workload with the register port on its own 10 ns clock, as the grade signs it off
[power]
mode = "func"
workload = "test=workload,cfg_period_ns=10"
