include = "signoff/wseg.limits.toml"
design = "design.json"

# Give the checks' tools four times their time-outs. At this size the mutant
# check's proof that a clock-gate enable changes no output stayed undecided
# in the default time (survivors 29 and 95 of the first run on the
# dispatcher's lists).
patience = 4

[vars]
layout = "build/pnr"

[files]
synth = "build/syn/wseg.synth.v"
def = "$layout/wseg.final.def"
gds = "$layout/wseg.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wseg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wseg_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Ring node crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack_core", "u_intake.clearing"]
reason = "request and acknowledge of the four-phase ring handshake, and the intake's context clearing flag, each through a two-stage wseg_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_q"]
reason = "the registered core reset clears the ring side of the crossing through a synchroniser of its own"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_data", "u_ring.req_address"]
reason = "request words held from the request until its acknowledge; the intake loads them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_intake.ack_rdata", "u_intake.ack_status"]
reason = "response words held from the acknowledge until the request falls; the ring side loads them only after the synchronised acknowledge"

# Reserved fields
[[allow]]
what = "constant_output"
names = [
  "desc0_data[13]", "desc0_data[21]", "desc0_data[22]", "desc0_data[23]", "desc0_data[24]", "desc0_data[25]",
  "desc0_data[26]", "desc0_data[27]", "desc0_data[28]", "desc0_data[29]", "desc0_data[30]", "desc0_data[31]",
  "desc0_data[46]", "desc0_data[47]", "desc0_data[62]", "desc0_data[63]", "desc0_data[270]", "desc0_data[271]",
  "desc0_data[350]", "desc0_data[351]", "desc0_data[430]", "desc0_data[431]", "desc0_data[510]", "desc0_data[511]",
  "desc1_data[13]", "desc1_data[21]", "desc1_data[22]", "desc1_data[23]", "desc1_data[24]", "desc1_data[25]",
  "desc1_data[26]", "desc1_data[27]", "desc1_data[28]", "desc1_data[29]", "desc1_data[30]", "desc1_data[31]",
  "desc1_data[46]", "desc1_data[47]", "desc1_data[62]", "desc1_data[63]", "desc1_data[270]", "desc1_data[271]",
  "desc1_data[350]", "desc1_data[351]", "desc1_data[430]", "desc1_data[431]", "desc1_data[510]", "desc1_data[511]",
  "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]",
  "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]",
  "cpl_data[62]", "cpl_data[63]",
]
reason = "the descriptor's reserved bits [31:21] and completion bits [63:50], which the interface specification drives to 0, and the top bits of descriptor fields whose range never reaches them: rdmap_opcode (at most 5), the MPA and payload lengths and each gather length (at most 9,216, the largest MULPDU)"

[[allow]]
what = "unread_input"
names = [
  "rr_data[10]", "rr_data[11]", "rr_data[12]", "rr_data[13]", "rr_data[14]", "rr_data[15]",
  "rr_data[16]", "rr_data[17]", "rr_data[18]", "rr_data[19]", "rr_data[20]", "rr_data[21]",
  "rr_data[22]", "rr_data[23]", "rr_data[24]", "rr_data[25]", "rr_data[26]", "rr_data[27]",
  "rr_data[28]", "rr_data[29]", "rr_data[30]", "rr_data[31]",
]
reason = "reserved bits [31:10] above the 10-bit queue pair in the read-response beat, which the interface specification ignores"
