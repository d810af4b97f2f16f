# Flat timing bad input: the flat SPEF is built from the top's SPEF alone, so every copy's nets lack parasitics
FLAT_SITES =
