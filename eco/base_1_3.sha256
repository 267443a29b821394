614f712eaf60629a4972d9cd25359637912bef3f1fa7dc1935e1881c106fc81e  enid_che.gds of release 1.3, commit 566e7a7
