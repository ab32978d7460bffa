# routed DEF of the 1.3 base (release commit and record run in runs/)
89c659dd905401a73a98769d5566c4216b18b497aa865829c90d72326663d910
