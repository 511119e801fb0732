# Bad input of the four-state reset check: the configuration request without
# the APB reset's gate, so the core can take it while the APB side is in reset
s/assign config_request = request_q & rst_n;/assign config_request = request_q;/
