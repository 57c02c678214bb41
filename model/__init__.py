"""Kythnos-CPR reference model."""
