# Reference model whose reads of DROPPED after ECO 3 keep the overflow flag (the flag taken from every frame since the core reset)
s/tally\.overflow && frames_low > DROPPED_MAX/tally.overflow \&\& before_low > DROPPED_MAX/
s/tally\.overflow && frames_high > DROPPED_MAX/tally.overflow \&\& before_high > DROPPED_MAX/
