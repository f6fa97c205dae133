# Deliberate fault: a transition limit on the whole design, which reaches the clock pins.
set_max_transition 0.5 [current_design]
