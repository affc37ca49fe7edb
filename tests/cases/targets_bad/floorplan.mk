# Outline settings that miss the column's utilization target on purpose.
# scripts/check_targets.py must refuse them.
pea_column_DIE  := 0 0 40.0 90.72
pea_column_CORE := 1.08 1.08 38.88 89.64
