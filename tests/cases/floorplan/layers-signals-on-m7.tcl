# the settings route signals one layer above the partition's limit
set signal_layers M2-M7
