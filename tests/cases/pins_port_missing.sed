# ============================================================================
# pins_port_missing.sed: the pin of intake_valid left out of a pin extract
# ============================================================================

/^    - intake_valid + NET/,/;$/d
s/^PINS 800 ;$/PINS 799 ;/
