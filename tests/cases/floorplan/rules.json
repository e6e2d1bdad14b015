{"clock_layers": ["M5", "M6", "M7"], "reserved": {}}
