# vitoria-dm reference model
