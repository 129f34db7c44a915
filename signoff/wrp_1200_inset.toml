include = "signoff/wrp_1200.toml"

# Release 2.0's configuration with the power workload moved to the bench run
# whose pixels lie most in the inset, as signoff/wrp_1200_lp_inset.toml does
# for release 2.1, so that both releases are measured on the same second
# workload. Only the power check is run from it (make lp-power-inset).
[power]
workload = "+test=backtoback +case=backtoback +seed=15 +refuse_check=1"
