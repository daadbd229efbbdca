# The slow view under the fast view's name, corner and voltage: what a session with
# several corners loaded writes for the FF view
s/library (hdrf_quad_SS)/library (hdrf_quad_FF)/
s/nom_temperature : 100.0;/nom_temperature : 0.0;/
s/nom_voltage : 0.63;/nom_voltage : 0.77;/
s/voltage_map("VDD", 0.63);/voltage_map("VDD", 0.77);/
