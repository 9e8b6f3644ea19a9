"""Bit-exact model of the MsgA receiver and its test environment."""
