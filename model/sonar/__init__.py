"""Bit-exact model of the sonar head image."""
