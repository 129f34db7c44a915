# Global and detailed routing

# The platform's global-route adjustment (0.25 on every signal layer) stands.
# Behind the tree the global route ends with one M6 edge over by a track,
# on the bottom edge below the periphery banks, and detailed routing closes
# without a violation, so the congestion map asks for nothing more.
