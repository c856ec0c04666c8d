# Setup repair after placement

# Apply the dont-use list again, because the stock repair step after detailed
# placement reads none and would move flops to other thresholds.
set_dont_use $::env(DONT_USE_CELLS)
