include = "signoff/mms_port.limits.toml"

[[goal]]
figure = "power_mw"
max = 19.0
