# NO MACRO OFFSETS
# The macro clock pins keep the ideal clock's arrival, so that a placement shows what each macro path
# needs before the skew schedule is chosen.
