# Global and detailed routing

# The platform's global-route adjustment (0.25 on every signal layer) stands.
# Behind the tree the global route ends with three M6 edges over by a track,
# at the pin edge of periphery bank 1 near the bottom of the core, and
# detailed routing closes them, so the congestion map asks for nothing more.
