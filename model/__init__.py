"""Bit-exact reference model of Parquetry-ULC and the generator of its bench cases."""
