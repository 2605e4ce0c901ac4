"""Bit-exact reference model of the Ananke-PCS receive PCS and link layer."""
