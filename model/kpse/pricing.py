"""SATD and cost"""

MAX_COST = (1 << 24) - 1
