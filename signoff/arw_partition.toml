include = "signoff/arw_partition.limits.toml"
design = "designs/arw_partition.json"

[files]
synth = "build/orfs/results/asap7/arw_partition/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/arw_partition/eco/6_final.odb"
gds = "build/orfs/results/asap7/arw_partition/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arw_partition.func.sdc", "constraints/arw_partition.clock_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arw_partition.shift.sdc", "constraints/arw_partition.clock_drive.sdc"]

# Every port is a crossing with the top, of which the partition owns 45%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.616]
output_ns = [0.0, 0.616]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"

# the top's association banks, for the bench
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched into the placed partition, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = [
  "icv_data[9]", "icv_data[10]", "icv_data[11]", "icv_data[12]", "icv_data[13]", "icv_data[14]", "icv_data[15]",
  "icv_data[25]", "icv_data[26]", "icv_data[27]", "icv_data[28]", "icv_data[29]", "icv_data[30]", "icv_data[31]",
  "icv_data[41]", "icv_data[42]", "icv_data[43]", "icv_data[44]", "icv_data[45]", "icv_data[46]", "icv_data[47]",
  "icv_data[57]", "icv_data[58]", "icv_data[59]", "icv_data[60]", "icv_data[61]", "icv_data[62]", "icv_data[63]",
]
reason = "reserved fields of the ICV result, ignored on input"

[[allow]]
what = "unread_input"
names = ["icv_data[2]", "icv_data[3]", "icv_data[18]", "icv_data[19]", "icv_data[34]", "icv_data[35]", "icv_data[50]", "icv_data[51]"]
reason = "the stripe field of each ICV lane; the top's request crossbar hands a partition only the results of its own stripe"

# The power-virus IR map runs the power and ir checks with -D workload=+test=virus, the bench's virus run given as
# plusargs, since it is not among the bench's sign-off runs.
[vars]
workload = "test=workload"

[power]
workload = "$workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
