include = "signoff/wrp_1200_lp.toml"

# Release 2.1's configuration with the power workload moved to the bench run
# whose pixels lie most in the inset (the back-to-back case, every pixel in
# the inset; scripts/inset_share.py), so that the power saving is judged on
# a second workload beside the reference one. Only the power check is run
# from it (make lp-power-inset).
[power]
workload = "+test=backtoback +case=backtoback +seed=15 +refuse_check=1"
