.PHONY: model

model:
	bash model/protocol/check.sh
