# Ring ports of the top on the slice pins under them (laypnr)
promote_pins
