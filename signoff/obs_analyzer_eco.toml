# Meadowlark-OBS sign-off, database after the late kit update

include = ["signoff/obs_analyzer.limits.toml", "signoff/obs_analyzer.common.toml"]
design = "design.json"
patience = 4

# The ECO changes no RTL, so the synthesized netlist is the frozen one
[files]
synth = "build/obs_analyzer/results/1_2_yosys.v"
odb = "build/eco/results/6_final.odb"
gds = "build/eco/results/6_final.gds"

# Variant kit, built by eco/variant_kit.py from the installed one
[platform]
lef = [
  "build/eco/platform/lef/asap7_tech_1x_201209.lef",
  "build/eco/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/eco/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/eco/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
role = "slow"
lib = [
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
]
rcx = "build/eco/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = [
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz",
]
rcx = "build/eco/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = [
  "build/eco/platform/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
  "build/eco/platform/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz",
]
rcx = "build/eco/platform/rcx_patterns.rules"

# SRAM placement, pins and keep-out are checked against the frozen database by the project's own
# script as well, because [frozen] has no key for macros or blockages
[frozen]
start = "build/obs_analyzer/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
