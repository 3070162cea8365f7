# Meadowlark-OBS sign-off, frozen database

include = ["signoff/obs_analyzer.limits.toml", "signoff/obs_analyzer.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/obs_analyzer/results/1_2_yosys.v"
odb = "build/obs_analyzer/results/6_final.odb"
gds = "build/obs_analyzer/results/6_final.gds"
