include = "signoff/mms_top.limits.toml"

[[goal]]
figure = "power_mw"
max = 195.0
