# ============================================================================
# pasid.toml: sign-off configuration of the pasid block
# ============================================================================

include = "signoff/pasid.limits.toml"
design  = "design.json"

# The timer's audit of the functional constraints at SS runs on one core for
# about an hour at this size (run release-8), and went past the sixty
# minutes that the default patience of 3 gives when other runs shared the
# machine (run record-7). Five gives it 100 minutes.
patience = 5

# hif_clk is divided from the core PLL and rises on every second core_clk
# edge, so paths between the two are timed as synchronous.
related_clocks = [["core_clk", "hif_clk"]]

# Build folder of the layout; -D build=FOLDER judges another one.
[vars]
build = "build/pasid"

# Synthesized netlist, and the routed layout after fill and extraction
[files]
synth = "$build/synth/pasid.v"
def   = "$build/final/pasid.def"
gds   = "$build/final/pasid.gds"

# ----------------------------------------------------------------------------
# Pins and outline of release 1.2
# ----------------------------------------------------------------------------

# The layout is made anew from the RTL on the pins, their order and the
# outline of release 1.2, whose abstract chip integration holds. The start is
# the extract of release 1.2's routed DEF that the floorplan reads.
[frozen]
start  = "flow/pasid_pins.def"
keep   = ["pins", "pin_order", "outline"]
reason = "laid out anew on the pins, pin order and outline of release 1.2, whose abstract chip integration already uses"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pasid_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pasid_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 2

# The tester's own timing while the chains shift, on the 10 ns scan_clk.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Scan, added by the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops and are stitched into chains after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, added by the scan stitch where a chain passes to another clock domain; they hold the bit for half a cycle of the launching clock"

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]", "host_cpl_data[26]", "host_cpl_data[27]", "host_cpl_data[28]",
          "host_cpl_data[29]", "host_cpl_data[30]", "host_cpl_data[31]", "host_cpl_data[32]",
          "host_cpl_data[33]", "host_cpl_data[34]", "host_cpl_data[35]", "host_cpl_data[36]",
          "host_cpl_data[37]", "host_cpl_data[38]", "host_cpl_data[39]", "host_cpl_data[40]",
          "host_cpl_data[41]", "host_cpl_data[42]", "host_cpl_data[43]", "host_cpl_data[44]",
          "host_cpl_data[45]", "host_cpl_data[46]", "host_cpl_data[47]", "host_cpl_data[48]",
          "host_cpl_data[49]", "host_cpl_data[50]", "host_cpl_data[51]", "host_cpl_data[52]",
          "host_cpl_data[53]", "host_cpl_data[54]", "host_cpl_data[55]", "host_cpl_data[56]",
          "host_cpl_data[57]", "host_cpl_data[58]", "host_cpl_data[59]", "host_cpl_data[60]",
          "host_cpl_data[61]", "host_cpl_data[62]", "host_cpl_data[63]"]
reason = "ignored by the interface: registers are word addressed, so csr_addr[1:0] is unused, and bits [63:26] of a host table entry are not stored (Interface, 1.5 and 3.3)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift mode holds every synchronizer clear off, so the reset entry is for the
# functional mode alone.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "hif_rst_n", "prq_rst_n", "reg_rst_n"]
to     = ["u_clkrst.u_core_reset_sync.stage", "u_clkrst.u_hif_reset_sync.stage",
          "u_clkrst.u_prq_reset_sync.stage", "u_clkrst.u_reg_reset_sync.stage"]
reason = "each reset port clears its own two-stage reset synchronizer asynchronously and is released through both stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_prq_cdc.u_request_queue.write_gray", "u_prq_cdc.u_request_queue.read_gray",
          "u_prq_cdc.u_response_queue.write_gray", "u_prq_cdc.u_response_queue.read_gray"]
gated_by = ["u_prq_cdc.core_run", "u_prq_cdc.link_ack"]
reason = "Gray pointers of the two-clock page-request queues, each bit into a two-flop synchronizer of the other clock; both synchronizers are held clear until the link handshake has run on each side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.request", "u_csr.ack_core"]
reason = "four-phase register handshake: the request into core_clk and the acknowledge into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_prq_cdc.link_request", "u_prq_cdc.link_ack"]
reason = "handshake of the page-request link between core_clk and prq_clk, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.u_core_tree.open", "u_clkrst.u_prq_tree.open", "u_clkrst.u_reg_tree.open"]
reason = "reset status of each domain, into a two-flop synchronizer in every receiving domain"

# The load enable of these fields follows from the request synchronizer,
# which is out of reg_clk and not out of the ports, so the structure check
# cannot tie the two: the entry is taken on its reason.
[[crossing]]
scheme = "other"
from   = ["csr_write", "csr_addr", "csr_wdata"]
reason = "held by the host while csr_req is high; core loads them only after the request has passed its reg_clk register and the two-flop synchronizer into core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.rdata_core"]
reason = "read data held in core until the request falls; reg_clk loads it only after the acknowledge has passed its synchronizer"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# The targets hold at SS, so the drop is taken at that corner's power. The
# supplies are fed over the block's own pins, the M9 straps, where the top's
# grid lands on them.
[power]
mode   = "func"
corner = "SS"

# ----------------------------------------------------------------------------
# Special faults
# ----------------------------------------------------------------------------

# A completion in flight across a hif_clk reset must be dropped by its
# generation (reset_hif).
[[fault]]
patch = "tests/cases/faults/stale_completion_taken.patch"
fails = "bench"

# No port may take a transfer while the logic behind it is in reset. The
# bench checks the edge at which each port opens after every reset.
[[fault]]
patch = "tests/cases/faults/intake_ready_in_reset.patch"
fails = "bench"

# A reg_clk reset that falls while csr_ack is high must take it low at the
# second edge; reset_reg resets in every cycle of an access.
[[fault]]
patch = "tests/cases/faults/csr_ack_in_reset.patch"
fails = "bench"

# A lockup latch between the two stages of a synchronizer, planted in the
# final routed netlist, which the scan trace reads.
[[fault]]
name    = "scan_lockup_in_sync"
needs   = ["build/pasid/final/pasid.v"]
build   = "sed -i -f tests/cases/faults/scan_lockup_in_sync.sed build/pasid/final/pasid.v && grep -q scan_lockup_sync build/pasid/final/pasid.v"
command = "make check-scan"
says    = "u_csr.u_ack_sync.meta$_DFF_P_ is followed by scan_lockup_sync"

# A hif reset that falls in a stream of headers: the pair that the host
# register takes at its first edge must not reach the host (reset_hif).
[[fault]]
patch = "tests/cases/faults/host_valid_in_reset.patch"
fails = "bench"

# Credits and completions offered while the host port is closed, up to the
# edge at which it opens, must not count (reset_hif).
[[fault]]
patch = "tests/cases/faults/host_credit_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/host_completion_in_reset.patch"
fails = "bench"

# A prq reset that falls while a page request waits on the port must take
# page_req_valid low at its second edge (reset_prq).
[[fault]]
patch = "tests/cases/faults/page_request_in_reset.patch"
fails = "bench"

# Finding F2: a fill admitted in cycle 6 or 7 of its context's page response
# must not reach the table. The F2 parts of the fault run catch it.
[[fault]]
patch = "tests/cases/faults/f2_fix_reverted.patch"
fails = "bench"

# The bound of one fetch per request (Specification, 7.1): with the change of
# release 2.0 taken out, a head woken by a fill loses its hold while it waits
# on a fault of its PASID, and a flagged miss joins neither the fetch in
# flight nor the hold of its handle. The fault and miss runs catch it.
[[fault]]
patch = "tests/cases/faults/bound_fix_reverted.patch"
fails = "bench"

# The guard of Specification 7.1: a fill that finds every way of its set
# held must go back to its fetch entry. Redone ahead of every other
# operation, it stops the block for good while the heads wait on faults; the
# held-set parts of the fault run catch it.
[[fault]]
patch = "tests/cases/faults/defer_removed.patch"
fails = "bench"

# The lost mark of Specification 7.1 for a held way that a read finds
# invalid: without it a flagged lookup joins the hold of a way whose tag
# word became uncorrectable, and other queues fetch its handle one after
# another. Only a bit flip inside the tag SRAM model makes that word, and
# the bench that sign-off builds may not reach inside the design, so the
# lost run of the findings build judges it (make lost, a project check).
[[fault]]
name    = "held_way_empty_removed"
build   = "patch -p1 < tests/cases/faults/held_way_empty_removed.patch"
command = "make lost"
says    = "ecc 4 fetches, 9 reached, 4 over; BENCH FAIL"
