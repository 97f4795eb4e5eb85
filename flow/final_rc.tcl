# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CUT RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction would count every via as a short. Each
# cut gets the platform's via resistance (ohms a cut), the value that its wire estimates use.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
