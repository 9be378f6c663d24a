# The tree builder's estimates follow the kit's extraction rules (the layout tool's
# own set_extraction_rules_file). With the platform's wire values the builder read
# the long branches of ungated registers as slower than routing made them and left
# those registers early: 178 ps of skew on the layout session's extraction of trial
# t4, against its aim of 80. With the rules the same netlist and placement gave
# 117 ps (trial t8; clock tree record, Release 1.3).
set_extraction_rules_file $::env(RCX_RULES)
