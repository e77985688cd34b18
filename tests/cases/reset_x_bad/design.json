{"top": "llrb", "files": ["llrb.sv"], "inc": []}
