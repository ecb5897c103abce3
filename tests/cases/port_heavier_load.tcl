# The flow's session alone sees a heavier load on every output, so its port slack must part
# from one corner a session.
set_load [dict get {asap7 20 sg13g2 0.05} $kit] [all_outputs]
annotate
