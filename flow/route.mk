# Global and detailed routing

# The platform's global-route adjustment (0.25 on every signal layer) stands.
# Behind the tree the global route ends without overflow (run 018), and the
# tightest gcell, beside periphery bank 1's pin edge near the bottom of the
# core, asks 102% of what detailed routing fills, which it closes.
