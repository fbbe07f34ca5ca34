include = "signoff/kittiwake.limits.toml"
design = "design.json"

[vars]
variant = "base"
stage = "6_final"                  # 3_place in CI, where the outline and placement are judged

[files]
synth = "build/flow/results/asap7/kittiwake/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/kittiwake/$variant/$stage.odb"
gds = "build/flow/results/asap7/kittiwake/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low and leaves scan_in unread"

[[retimed]]
registers = ["g_pt_bank*.u_pt_bank.request_in*", "g_pt_bank*.u_pt_bank.probe_in*", "g_pt_bank*.u_pt_bank.threshold*",
  "g_pt_bank*.u_pt_bank.root_key_in*", "g_pt_bank*.u_pt_bank.root_full_in*", "g_pt_bank*.u_pt_bank.scan_start_in*",
  "g_pt_bank*.u_pt_bank.op_lookup*", "g_pt_bank*.u_pt_bank.hold*", "bank_cand*", "alloc_set*", "events*",
  "u_gather.read_pointer*", "u_ingress.compare_valid*", "u_ingress.result_valid*", "u_migrate.byte_count*",
  "u_migrate.completion_ready*", "u_migrate.line*", "u_migrate.page_state*", "u_ring_node.count_flit*"]
reason = "flat synthesis merges registers that always hold equal values, such as each page-table bank's copy of the broadcast request, and re-encodes the migration generator's page state"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "core_rst_n enters the first stage of its own two-stage synchronizer, so the core reset starts and ends two or three core cycles after the pin changes"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func"]
reason = "ring_rst_n clears both flops of its own two-stage synchronizer at once and is released through them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request", "u_ring_node.count_request", "u_ring_node.u_config_mirror.acknowledge",
  "u_ring_node.u_config_mirror.config_valid", "u_ring_node.u_counter_bank.acknowledge", "u_ring_node.u_counter_bank.alive"]
reason = "four-phase request and acknowledge of the configuration mirror and the counter read, and the core-alive flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_hold"]
to = ["u_ring_node.u_config_mirror.config_out"]
reason = "configuration loaded into config_hold when a copy starts and held while config_request is high, until the acknowledge returns; the core takes it one cycle after config_request is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.count_index"]
to = ["u_ring_node.u_counter_bank.index_core"]
reason = "counter index held in the ring domain while count_request is high, taken in the core domain after the request is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_counter_bank.value"]
to = ["u_ring_node.count_value_ring"]
reason = "counter value held in the core domain while acknowledge is high, taken in the ring domain after the acknowledge is synchronized"

[[allow]]
what = "unread_input"
names = ["obs_host"]
reason = "the single-host stepping registers the host ID but reads it nowhere; the multi-host revision reads it"
