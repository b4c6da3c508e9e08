# Hand-off timing fault case
# Drop the reference pins, so that the port delays count from the clock port
# and not from the mean clock arrival at the registers.
s/ -reference_pin \[get_pins {[^}]*}\]//
