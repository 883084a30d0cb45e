# Memory derates off the derived values
set macro_late_slow 1.10
set macro_early_fast 0.90
