# laypnr settings of the top, sourced by every top layout step after the shared hooks

# Timing and repairs go by the Liberty tables alone, as sign-off reads them. This also
# leaves out laypnr's buffering against crosstalk, which no limit of the top asks for
# and which took some 16,000 repeaters on the top's long buses.
set_signoff_aim -placed
