+no_ring_reset
