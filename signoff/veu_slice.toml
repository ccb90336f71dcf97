include = "signoff/veu_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/veu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/veu_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL"

# Clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["ring.config_status.core_reset_hold", "ring.config_status.core_reset_active", "ring.config_status.status_request", "ring.config_status.update_ack", "ring.node.core_reset_ack_sync.sync_out", "ring.node.status_ack", "ring.node.update_request"]
reason = "four-phase handshake levels and the held core reset, each through veu_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring.config_status.ring_reset_sync.first_stage"]
reason = "the ring reset reaches the core domain through veu_sync"

[[crossing]]
scheme = "qualified"
from = ["ring.config_status.status_word"]
to = ["ring.node.status_copy"]
reason = "status word held while status_request is high; loaded after status_request_sync"

[[crossing]]
scheme = "qualified"
from = ["ring.node.update_word"]
to = ["ring.config_status.cfg_scale", "ring.config_status.flags"]
reason = "UPDATE word held while update_request is high; applied after update_request_sync"

# Coverage
[[coverage.exclude]]
module = "veu_add_lane"
text = ["near_exp_final = near_rounded[24]"]
reason = "the near-path round-up never carries out: a near-path difference is below 1.5 in the larger operand's scale, and a far-path aligned value has bit 24 clear, bits 2 and 1 clear, or a clear sticky bit, so no value loaded into e2_small sets bits 24 to 0; proved over all operands and operations by formal/add_near_carry.ys"

[power]
workload = "case=workload"

# Hand-off views committed in views/ against the ones make handoff just wrote
[[rebuilt]]
committed = "views/veu_slice.lef"
built = "build/flow/views/veu_slice.lef"

[[rebuilt]]
committed = "views/veu_slice_*.lib"
built = "build/flow/views/veu_slice_*.lib"

# Faults the bench must catch
[[fault]]
patch = "tests/faults/bypass_select_off_by_one.patch"
fails = "bench:run/case=bypass"

[[fault]]
patch = "tests/faults/drain_restore_late.patch"
fails = "bench:run/case=interrupt"

[[fault]]
patch = "tests/faults/ring_count_not_decremented.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/reset_execute_early.patch"
fails = "bench:run/case=reset"

[[fault]]
patch = "tests/faults/nan_fixed_reverted.patch"
fails = "bench:run/case=units"

[[fault]]
patch = "tests/faults/nan_fixed_lane1_reverted.patch"
fails = "bench:run/case=exact"

[[fault]]
patch = "tests/faults/core_reset_sync_cleared.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/faults/reset_ack_any.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/reset_pending_lost.patch"
fails = "bench:run/test=core_reset"
