764929b291f8496712edae19d80f30e2524f99c4f114cd193a7ea10166c0694f  build/partition/8_finish.def
4a05532c6e5414da81956888410f4d806a6e9a20d70eead89a06d7753b22ad1a  build/top/8_finish.def
