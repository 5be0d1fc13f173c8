# Setup repair after electrical repair, while cells are still unlegalized.
# The stock flow repairs setup only once the clock tree is built, and
# synthesis maps to LVT and RVT, so this is where SLVT first comes in.
repair_timing_helper -setup
