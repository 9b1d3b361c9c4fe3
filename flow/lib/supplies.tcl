# cells that repair added get their supply pins here
global_connect
