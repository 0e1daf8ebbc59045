# VIA RESISTANCE
# Extraction takes cut resistance from the technology, which gives none, so the platform's values per cut (in
# ohms) are set on the layers first. Without them the deep clock branches of the top read 20 ps early.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
