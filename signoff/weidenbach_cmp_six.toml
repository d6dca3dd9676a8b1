# ----------------------------------------------------------------------------
# weidenbach_cmp_six.toml  Sign-off of the six-lane derivative
# ----------------------------------------------------------------------------

# Revision C with six blending lanes, laid out anew in its own outline
# under its own cell name. Its design file names the copies of the RTL and
# bench that make writes from revision C's with the derivative's patches
# applied.
include = "signoff/weidenbach_cmp_six.limits.toml"
design  = "eco/six/design.json"

# The clk_core period in ps
[vars]
core_period_ps = "1000"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The derivative's own synthesis, and its final layout, written by the
# repair round on the spare stage's database. It is a layout of its own, so
# it has no frozen start.
[files]
synth = "build/six/synth/weidenbach_cmp_six.v"
def   = "build/six/final/weidenbach_cmp_six.def"
gds   = "build/six/final/weidenbach_cmp_six.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs clk_core at the derivative's period
[power]
workload = "test=workload +period_ns=1.000"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bench runs both macros on revision C's models, which hold the
# behaviour of the block's models and the check of each macro clock pin

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["build/six/tb/cmp_macro_models.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["build/six/tb/cmp_macro_models.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by place"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset pin enters only its own three-flop synchronizer, assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.command_request", "u_core_cmd.command_ack"]
stages = 2
reason = "four-phase command request and acknowledge, two plain flops each way"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.command_op", "u_regs.command_bit", "u_regs.table_sel", "u_regs.g_table_data*"]
reason = "command bundle, held while the request is high and copied by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_cmd.reply_flags", "u_core_cmd.reply_data"]
reason = "reply, held while the acknowledge is high and taken by the register side only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "cmp_core_cmd"
text   = ["default: begin"]
reason = "state code 7 is unused, since the synchronous reset loads STATE_IDLE and no transition leads to code 7"
