s/^set table_channel .*/set table_channel -100.0/
