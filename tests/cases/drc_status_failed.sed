/^  "drc": {$/,/"status"/s/"status": "pass"/"status": "fail"/
