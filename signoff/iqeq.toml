# ============================================================================
# iqeq.toml : sign-off configuration of the iqeq block
# ============================================================================

include = "signoff/iqeq.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/iqeq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/iqeq/base/6_final.odb"
gds   = "build/flow/results/asap7/iqeq/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iqeq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqeq_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/iqeq_sram_models.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/iqeq_sram_models.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/iqeq_sram_models.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the flow after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"
