# ---------------------------------------------------------------------------
# mju.toml : Nueces-MJU revision A sign-off configuration
# ---------------------------------------------------------------------------

include  = "signoff/mju.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/mju/synth/1_2_yosys.v"
odb   = "build/mju/final/6_final.odb"
gds   = "build/mju/final/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mju_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mju_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros, with simulation models of their LEF pins
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.config_request", "u_config_cdc.commit_pending",
          "u_config_cdc.snapshot_hold", "u_config_cdc.wipe_seen",
          "u_config_cdc.config_ack", "u_config_cdc.reload", "u_config_cdc.snapshot_ack",
          "u_config_cdc.wipe_request"]
reason = "request and acknowledge levels of the offer, snapshot and snapshot-clear handshakes, and the commit-pending level"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.config_set", "u_config_cdc.held_clear"]
reason = "held configuration set and snapshot clear bit, written only while their handshake is idle and sampled by the core only on the load or take that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot_count", "u_counters.snapshot_longest"]
reason = "held counter snapshot, changed only by a take or by the clear after a core reset, and read over the ring only while neither can happen, which follows the synchronized acknowledgement and clear request"

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# Bits 359 to 511 of each side are named one by one, since a name is a
# single bit or a whole bus
[[allow]]
what   = "unread_input"
names  = [
          "left_tdata[359]", "left_tdata[360]", "left_tdata[361]", "left_tdata[362]", "left_tdata[363]", "left_tdata[364]",
          "left_tdata[365]", "left_tdata[366]", "left_tdata[367]", "left_tdata[368]", "left_tdata[369]", "left_tdata[370]",
          "left_tdata[371]", "left_tdata[372]", "left_tdata[373]", "left_tdata[374]", "left_tdata[375]", "left_tdata[376]",
          "left_tdata[377]", "left_tdata[378]", "left_tdata[379]", "left_tdata[380]", "left_tdata[381]", "left_tdata[382]",
          "left_tdata[383]", "left_tdata[384]", "left_tdata[385]", "left_tdata[386]", "left_tdata[387]", "left_tdata[388]",
          "left_tdata[389]", "left_tdata[390]", "left_tdata[391]", "left_tdata[392]", "left_tdata[393]", "left_tdata[394]",
          "left_tdata[395]", "left_tdata[396]", "left_tdata[397]", "left_tdata[398]", "left_tdata[399]", "left_tdata[400]",
          "left_tdata[401]", "left_tdata[402]", "left_tdata[403]", "left_tdata[404]", "left_tdata[405]", "left_tdata[406]",
          "left_tdata[407]", "left_tdata[408]", "left_tdata[409]", "left_tdata[410]", "left_tdata[411]", "left_tdata[412]",
          "left_tdata[413]", "left_tdata[414]", "left_tdata[415]", "left_tdata[416]", "left_tdata[417]", "left_tdata[418]",
          "left_tdata[419]", "left_tdata[420]", "left_tdata[421]", "left_tdata[422]", "left_tdata[423]", "left_tdata[424]",
          "left_tdata[425]", "left_tdata[426]", "left_tdata[427]", "left_tdata[428]", "left_tdata[429]", "left_tdata[430]",
          "left_tdata[431]", "left_tdata[432]", "left_tdata[433]", "left_tdata[434]", "left_tdata[435]", "left_tdata[436]",
          "left_tdata[437]", "left_tdata[438]", "left_tdata[439]", "left_tdata[440]", "left_tdata[441]", "left_tdata[442]",
          "left_tdata[443]", "left_tdata[444]", "left_tdata[445]", "left_tdata[446]", "left_tdata[447]", "left_tdata[448]",
          "left_tdata[449]", "left_tdata[450]", "left_tdata[451]", "left_tdata[452]", "left_tdata[453]", "left_tdata[454]",
          "left_tdata[455]", "left_tdata[456]", "left_tdata[457]", "left_tdata[458]", "left_tdata[459]", "left_tdata[460]",
          "left_tdata[461]", "left_tdata[462]", "left_tdata[463]", "left_tdata[464]", "left_tdata[465]", "left_tdata[466]",
          "left_tdata[467]", "left_tdata[468]", "left_tdata[469]", "left_tdata[470]", "left_tdata[471]", "left_tdata[472]",
          "left_tdata[473]", "left_tdata[474]", "left_tdata[475]", "left_tdata[476]", "left_tdata[477]", "left_tdata[478]",
          "left_tdata[479]", "left_tdata[480]", "left_tdata[481]", "left_tdata[482]", "left_tdata[483]", "left_tdata[484]",
          "left_tdata[485]", "left_tdata[486]", "left_tdata[487]", "left_tdata[488]", "left_tdata[489]", "left_tdata[490]",
          "left_tdata[491]", "left_tdata[492]", "left_tdata[493]", "left_tdata[494]", "left_tdata[495]", "left_tdata[496]",
          "left_tdata[497]", "left_tdata[498]", "left_tdata[499]", "left_tdata[500]", "left_tdata[501]", "left_tdata[502]",
          "left_tdata[503]", "left_tdata[504]", "left_tdata[505]", "left_tdata[506]", "left_tdata[507]", "left_tdata[508]",
          "left_tdata[509]", "left_tdata[510]", "left_tdata[511]",
          "right_tdata[359]", "right_tdata[360]", "right_tdata[361]", "right_tdata[362]", "right_tdata[363]", "right_tdata[364]",
          "right_tdata[365]", "right_tdata[366]", "right_tdata[367]", "right_tdata[368]", "right_tdata[369]", "right_tdata[370]",
          "right_tdata[371]", "right_tdata[372]", "right_tdata[373]", "right_tdata[374]", "right_tdata[375]", "right_tdata[376]",
          "right_tdata[377]", "right_tdata[378]", "right_tdata[379]", "right_tdata[380]", "right_tdata[381]", "right_tdata[382]",
          "right_tdata[383]", "right_tdata[384]", "right_tdata[385]", "right_tdata[386]", "right_tdata[387]", "right_tdata[388]",
          "right_tdata[389]", "right_tdata[390]", "right_tdata[391]", "right_tdata[392]", "right_tdata[393]", "right_tdata[394]",
          "right_tdata[395]", "right_tdata[396]", "right_tdata[397]", "right_tdata[398]", "right_tdata[399]", "right_tdata[400]",
          "right_tdata[401]", "right_tdata[402]", "right_tdata[403]", "right_tdata[404]", "right_tdata[405]", "right_tdata[406]",
          "right_tdata[407]", "right_tdata[408]", "right_tdata[409]", "right_tdata[410]", "right_tdata[411]", "right_tdata[412]",
          "right_tdata[413]", "right_tdata[414]", "right_tdata[415]", "right_tdata[416]", "right_tdata[417]", "right_tdata[418]",
          "right_tdata[419]", "right_tdata[420]", "right_tdata[421]", "right_tdata[422]", "right_tdata[423]", "right_tdata[424]",
          "right_tdata[425]", "right_tdata[426]", "right_tdata[427]", "right_tdata[428]", "right_tdata[429]", "right_tdata[430]",
          "right_tdata[431]", "right_tdata[432]", "right_tdata[433]", "right_tdata[434]", "right_tdata[435]", "right_tdata[436]",
          "right_tdata[437]", "right_tdata[438]", "right_tdata[439]", "right_tdata[440]", "right_tdata[441]", "right_tdata[442]",
          "right_tdata[443]", "right_tdata[444]", "right_tdata[445]", "right_tdata[446]", "right_tdata[447]", "right_tdata[448]",
          "right_tdata[449]", "right_tdata[450]", "right_tdata[451]", "right_tdata[452]", "right_tdata[453]", "right_tdata[454]",
          "right_tdata[455]", "right_tdata[456]", "right_tdata[457]", "right_tdata[458]", "right_tdata[459]", "right_tdata[460]",
          "right_tdata[461]", "right_tdata[462]", "right_tdata[463]", "right_tdata[464]", "right_tdata[465]", "right_tdata[466]",
          "right_tdata[467]", "right_tdata[468]", "right_tdata[469]", "right_tdata[470]", "right_tdata[471]", "right_tdata[472]",
          "right_tdata[473]", "right_tdata[474]", "right_tdata[475]", "right_tdata[476]", "right_tdata[477]", "right_tdata[478]",
          "right_tdata[479]", "right_tdata[480]", "right_tdata[481]", "right_tdata[482]", "right_tdata[483]", "right_tdata[484]",
          "right_tdata[485]", "right_tdata[486]", "right_tdata[487]", "right_tdata[488]", "right_tdata[489]", "right_tdata[490]",
          "right_tdata[491]", "right_tdata[492]", "right_tdata[493]", "right_tdata[494]", "right_tdata[495]", "right_tdata[496]",
          "right_tdata[497]", "right_tdata[498]", "right_tdata[499]", "right_tdata[500]", "right_tdata[501]", "right_tdata[502]",
          "right_tdata[503]", "right_tdata[504]", "right_tdata[505]", "right_tdata[506]", "right_tdata[507]", "right_tdata[508]",
          "right_tdata[509]", "right_tdata[510]", "right_tdata[511]"
]
reason = "the stream format leaves these bits unused"

# ---------------------------------------------------------------------------
# Directed bench beside the testbench
# ---------------------------------------------------------------------------

# A core reset at each cycle of a stretch of tie answers, with every counter
# read back after each reset
[[extra_bench]]
top      = "reset_sweep_tb"
files    = ["tests/reset_sweep_tb.sv"]
plusargs = ["+sweep=24"]
