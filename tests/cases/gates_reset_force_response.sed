# The response gate without its reset force: it stays closed through a reset.
/u_response_gate (/,/);/ s/ | ~rst_n)/)/
