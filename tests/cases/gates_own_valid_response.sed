# The response gate without its own valid: rsp_data would hold a response for a second cycle.
/u_response_gate (/,/);/ s/ | rsp_valid//
