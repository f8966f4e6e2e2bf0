set wire_capacitance {Metal1 0.1059 Metal2 0.1359 Metal3 0.1631 Metal4 0.1123 Metal5 0.1325}
set signal_capacitance {horizontal 0.1535 vertical 0.1269}
set clock_capacitance {horizontal 0.1439 vertical 0.1206}
