# Feedback-path estimator sign-off configuration
include = ["signoff/fpe.limits.toml", "signoff/fpe_design.toml"]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/views/fpe.gds"
