# C0 flow settings
